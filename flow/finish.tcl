# Fill, final database, DEF, netlist and the merged GDS

source [file join [file dirname [info script]] setup.tcl]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 6_final
set final $build/final
file mkdir $final
write_def $final/$design.def
write_verilog $final/$design.v
write_verilog -include_pwr_gnd $final/${design}_pg.v

# GDS merge
set lefs [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)]
exec $::env(KLAYOUT) -zz -rd def_file=$final/$design.def -rd gds_out=$final/$design.gds \
  -rd tech_file=$::env(LAYER_MAP) -rd lef_files=$lefs -rd gds_files=$::env(SC_GDS) \
  -rd allow_empty=$::env(GDS_ALLOW_EMPTY) -r scripts/def_to_gds.py >@ stdout 2>@ stderr
