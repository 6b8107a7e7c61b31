# Hand-off views of the routed layout, one corner a run

set design $::env(DESIGN_NAME)
set build $::env(BUILD_DIR)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set scratch $::env(HANDOFF_SCRATCH)
file mkdir $out $scratch

# kit views
# Only this corner's Liberty is loaded. With both loaded, the fast model
# takes the slow clock-to-output delays.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach vt $::env(VT_TAGS) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    read_liberty [lindex $found 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# routed design
# A metal-only ECO hands off its own database (HANDOFF_ODB) from its folder.
if {[info exists ::env(HANDOFF_ODB)] && $::env(HANDOFF_ODB) ne ""} {
  read_db $::env(HANDOFF_ODB)
} else {
  read_db $build/6_final.odb
}

# parasitics
# Each corner is extracted in its own run. The platform's rules hold a single
# RC model (index 0) with no corner variants, so both corners take that model
# and their SPEF files agree to within the extraction's rounding.
set spef $out/${design}_[string tolower $corner].spef
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# constraints
# The model is written without the port drivers, since a model writer may
# count each driver into the arcs of its port (the clock port's into every
# arc), and the top then adds its own drivers again.
set source_handle [open $::env(SDC_FILE)]
set lines [split [read $source_handle] "\n"]
close $source_handle
set model_sdc $scratch/${design}_func_model.sdc
set model_handle [open $model_sdc w]
puts $model_handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $model_handle
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_sdc $scratch/${design}_func_${corner}_resolved.sdc

# abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# timing model
set library [string tolower ${design}_$corner]
write_timing_model -library_name $library $out/$library.lib

# timing summary
# The drivers go back in once the model is written. Undriven, an input
# switches in no time, and scan_in[2] with its 11 fF of wire then reads 19 ps
# (FF) and 44 ps (SS) less hold slack than a top that drives it will see.
set drivers_sdc $scratch/${design}_func_drivers.sdc
set drivers_handle [open $drivers_sdc w]
puts $drivers_handle [join [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $drivers_handle
read_sdc $drivers_sdc
puts [format "handoff %s: worst setup slack %.1f ps, worst hold slack %.1f ps, ports driven as in the constraints" \
  $corner [worst_slack -max] [worst_slack -min]]
