# Power of the final netlist at TT from a pin activity table, per instance
# Run with the static timing analyser from the project root; scripts/idle_power.py sets the environment.

foreach library [split $::env(LIBERTY_FILES) ":"] {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design tsu
read_spef $::env(SPEF)

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/tsu_func.sdc
set_propagated_clock [all_clocks]
puts "idle_power: clk period [get_property [get_clocks clk] period] ps"

# Activity table: name, toggles per second, duty
set rates [dict create]
set handle [open $::env(ACTIVITY)]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name rate duty
  dict set rates $name [list $rate $duty]
}
close $handle
puts "idle_power: [dict size $rates] activity rows"

# Density is in toggles per time unit of the first library (ps).
set per_unit [sta::time_ui_sta 1.0]

set pins 0
set annotated 0
set missed [open $::env(UNANNOTATED_OUT) w]
# Internal pins of the flops (IQN, IQNN) are in no netlist, so they are not counted.
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "internal"} {
    continue
  }
  incr pins
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[dict exists $rates $name]} {
    lassign [dict get $rates $name] rate duty
    set_power_activity -pins $pin -density [expr {$rate * $per_unit}] -duty $duty
    incr annotated
  } else {
    puts $missed $name
  }
}
close $missed
set ports 0
set annotated_ports 0
foreach port [all_inputs] {
  incr ports
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $rates $name]} {
    lassign [dict get $rates $name] rate duty
    set_power_activity -input_ports $port -density [expr {$rate * $per_unit}] -duty $duty
    incr annotated_ports
  }
}
puts "idle_power: annotated $annotated of $pins pins, $annotated_ports of $ports input ports"

# Per instance
set scene [sta::cmd_scene]
set out [open $::env(POWER_OUT) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $out "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage\t$total"
  incr count
}
close $out
puts "idle_power: $count instances written"
report_power
puts "idle_power: done"
