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
read_db $build/6_final.odb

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
# The port drivers are left out. A driving cell on the clock port is counted
# into every arc of the model, and the cell comes from one corner's library.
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

# timing summary
puts [format "handoff %s: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $corner [worst_slack -max] [worst_slack -min]]

# abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# timing model
set library [string tolower ${design}_$corner]
write_timing_model -library_name $library $out/$library.lib
