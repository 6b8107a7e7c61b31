# ECO on the routed design: what detailed routing left of setup, hold and
# electrical violations is repaired against the extracted wires

# Only the functional mode is timed: its constraints are read as written,
# with scan_en held at 0, since freeing scan_en, as the repair stages do,
# reads some func endpoints up to 20 ps better at hold. The shift mode's
# constraints are not read, so the repair rounds and their exit test see no
# shift path, and a round's detailed routing can take hold slack from one
# unrepaired. Leakage recovery, the next stage, times both modes but only
# refuses swaps; the shift mode's slack after this stage is sign-off's.
set ::constraints_as_written 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
file mkdir $build/reports

# The extraction reaches the timer through a SPEF file.
proc extract_wires {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build/5_2_eco.spef
  read_spef $::build/5_2_eco.spef
}

proc violations {label} {
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts [format "%s: worst setup slack %.3f ps (slow), worst hold slack %.3f ps (fast), %d slew, capacitance or fanout violations" \
    $label $setup $hold $electrical]
  # The repair takes a slack within a few hundredths of a ps of its margin
  # as met (9.967 ps against 10 ps on one layout), so the check does too.
  set tolerance 0.05
  return [expr {$setup < $::env(ROUTED_SETUP_MARGIN) - $tolerance || $hold < $::env(ROUTED_HOLD_MARGIN) - $tolerance \
    || $electrical > 0}]
}

# routed wires
extract_wires

# repair rounds
# A round runs only where something is left to repair, since the detailed
# router reroutes far more than the touched nets once it is started. Only
# the nets whose pins change lose their wires. A round can end a fraction of
# a ps short of the margin, so up to three are run.
set label "5_2_eco before"
set round 0
while {[violations $label]} {
  if {$round == 3} {
    error "violations are left after $round ECO rounds"
  }
  incr round
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/reports/5_2_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DRT_ITERATIONS)
  extract_wires
  set label "5_2_eco after round $round"
}
if {$round == 0} {
  puts "5_2_eco: nothing to repair, the routed design is kept as it is"
}
save_stage 5_2_eco
