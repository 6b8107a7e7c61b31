# Worst setup and hold slack through chosen pins of a routed layout at one
# corner, under the committed functional constraints, with the parasitics
# that sign-off extracted for that layout. Used to compare a metal-only ECO
# with its base.

source [file join [file dirname [info script]] layout_timing.tcl]

set corner $::env(CORNER)
load_layout $corner $::env(DEF) $::env(SPEF)

# The committed SDC takes its port budgets from the clock tree while it is
# read, so the clock gates are set up first, as in the hand-off check.
set ::clock_tree_built 1
time_gated_registers
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set missing 0
foreach name $::env(PINS) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "pin_slack: no pin $name in $::env(DEF)"
    incr missing
    continue
  }
  puts [format "pin_slack %s %s %s setup %s hold %s" $::env(LABEL) $corner $name \
    [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
}
puts [format "pin_slack_all %s %s setup %s hold %s" $::env(LABEL) $corner \
  [slack_text [worst_slack -max]] [slack_text [worst_slack -min]]]
if {$missing > 0} {
  exit 1
}
