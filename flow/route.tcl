# Global routing with an overflow check, then detailed routing

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
file mkdir $build/reports

# global route
# Without -allow_congestion an overflow left after the congestion rounds ends
# global routing with an error; the stage then stops, with its database saved.
set congestion_file $build/reports/5_1_congestion.rpt
file delete -force $congestion_file
if {[catch {global_route -congestion_iterations $::env(GRT_OVERFLOW_ITERATIONS) \
      -congestion_report_file $congestion_file} message]} {
  save_stage 5_1_grt
  error "global routing overflows: $message (see $congestion_file)"
}
estimate_parasitics -global_routing
puts [format "5_1_grt: first route, worst setup slack %.1f ps (slow)" [worst_slack -max -corner slow]]

# repair against routed wires
# The routes are longer than the placement estimate, so timing is repaired
# once more and the touched nets routed again.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
estimate_parasitics -global_routing
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
puts [format "5_1_grt: worst setup slack %.1f ps (slow), worst hold slack %.1f ps (fast)" $setup $hold]
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $build/reports/5_1_grt.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $build/reports/5_1_grt.rpt
report_checks -path_delay max -corner slow >> $build/reports/5_1_grt.rpt
save_stage 5_1_grt

# Detailed routing only runs with timing close to met, else its time goes to
# a layout that must be redone.
if {$setup < -$::env(ROUTE_SLACK_LIMIT)} {
  error "setup slack $setup ps after global routing is below -$::env(ROUTE_SLACK_LIMIT) ps"
}

# detailed route
detailed_route -output_drc $build/reports/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
check_antennas

save_stage 5_route
