# Worst slack through every port of the routed layout under one SDC, at one corner

source [file join [file dirname [info script]] layout_timing.tcl]

set corner $::env(CORNER)
load_layout $corner $::env(DEF) $::env(SPEF)

# constraints
# The markers let the caller find every message of the reader. A hand-off
# SDC is read with no sign-off helper loaded, so that a call to it fails, and
# it must propagate the clocks itself. A committed SDC (PROPAGATE=1) takes its
# budgets from the clock tree while it is read, so the clock gates are set up
# before it; a hand-off SDC is read on its own first.
set propagate [expr {[info exists ::env(PROPAGATE)] && $::env(PROPAGATE) eq "1"}]
if {$propagate} {
  set ::clock_tree_built 1
  time_gated_registers
} elseif {[info commands at_mean_arrival] ne ""} {
  puts "port_slack: the sign-off helper is loaded before the SDC"
  exit 1
}
puts "port_slack: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "port_slack: read done"
if {$propagate} {
  set_propagated_clock [all_clocks]
} else {
  time_gated_registers
}

# The table goes to its own file, since the session's own messages can break
# into long runs of standard output.
set handle [open $::env(TABLE) w]
puts $handle [join [port_slack_lines $::env(LABEL) $corner] "\n"]
close $handle
puts "port_slack: table written"
