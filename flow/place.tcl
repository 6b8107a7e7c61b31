# Placement: global placement and scan stitching, then repair and legalization

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $build/reports

proc report_stage_timing {name} {
  set file [file join $::build reports $name.rpt]
  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "%s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $name $corner $setup $hold]
  }
  report_tns
  report_wns
  report_checks -path_delay max -corner slow -group_path_count 5 -format end > $file
  report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $file
  report_design_area
}

if {$::env(STAGE) eq "3_1_gplace"} {
  # port buffers, so that no port meets logic directly
  buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

  # global placement
  global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

  # scan chains by location
  scan_stitch
  scan_enable_tree
  estimate_parasitics -placement
  report_stage_timing 3_1_gplace
  save_stage 3_1_gplace
} else {
  # repair and legalization
  estimate_parasitics -placement
  repair_design
  detailed_placement
  improve_placement
  check_placement -verbose
  check_power_grid -net VDD
  check_power_grid -net VSS
  estimate_parasitics -placement
  report_stage_timing 3_place
  save_stage 3_place
}
