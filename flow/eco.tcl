# ECO stage on the routed design; no edits are defined yet

source [file join [file dirname [info script]] setup.tcl]

# Edits go here, followed by detailed_placement, an incremental global and
# detailed route of the touched nets, and global_connect.

save_stage 5_2_eco
