# Patches of release 1.3, applied in this order to a copy of the frozen design
rtl.patch
model.patch
bench.patch
vectors.patch
