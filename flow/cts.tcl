# Clock trees, then timing and hold repair against the propagated clocks

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
file mkdir $build/reports

# SRAM port gates off the tree
# Each SRAM clock pin has a clock gate of its own, and the tree builder
# would balance those gates with the registers. The SRAMs must be clocked
# well before the registers that write them (see the plan, SRAM clock
# branch), so the gates come off before the tree is built and are hung back
# on a high tree net afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    lappend srams $inst
  }
}
set sram_clock_pins {}
set port_gates {}
set gate_roots {}
foreach inst $srams {
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "SRAM pin [$inst getName]/$pin is not connected"
    }
    set gate ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq "" || [llength [$net getITerms]] != 2} {
      error "SRAM pin [$inst getName]/$pin is not driven by a clock gate of its own"
    }
    lappend sram_clock_pins $iterm
    lappend port_gates $gate
    lappend gate_roots [[[$gate findITerm CLK] getNet] getName]
  }
}
set gate_roots [lsort -unique $gate_roots]
if {[llength $gate_roots] != 1} {
  error "the SRAM port gates are clocked from [llength $gate_roots] nets, expected the one register tree"
}
set register_root [$block findNet [lindex $gate_roots 0]]
foreach gate $port_gates {
  [$gate findITerm CLK] disconnect
}

# output register gates
# Each clock gate of the rasterizer output register drives its flops
# directly from their midst, and the tree stops at its clock pin. Left to
# the tree builder, every gate got two levels of buffers beneath it, about
# 110 ps at SS, which the path from rast_ready to the gate enables loses
# (0.8 ns leaves it 270 ps). The gates are those of the flops that drive
# the rast_* ports; each one takes all the flops on its clock.
set output_gates {}
foreach pin [get_fanin -to [get_ports {rast_valid rast_data[*]}] -startpoints_only] {
  if {![get_property $pin is_register_clock]} continue
  set flop [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set gate ""
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "the clock of output flop [$flop getName] does not come straight from a clock gate"
  }
  dict set output_gates [$gate getName] $gate
}
set skipped {}
dict for {name gate} $output_gates {
  set net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $sinks] > $::env(OUTPUT_GATE_FLOPS)} {
    puts "output gate $name: [llength $sinks] flops, more than one gate drives, left to the tree builder"
    continue
  }
  set xs [lsort -integer [lmap sink $sinks { lindex [$sink getLocation] 0 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex [$sink getLocation] 1 }]]
  set middle [expr {[llength $sinks] / 2}]
  $gate swapMaster [[ord::get_db] findMaster $::env(OUTPUT_GATE_CELL)]
  $gate setLocation [lindex $xs $middle] [lindex $ys $middle]
  $gate setPlacementStatus PLACED
  $net setSigType CLOCK
  lappend skipped [$net getName]
  puts [format "output gate %s (%s): %d flops, placed at %.3f %.3f" $name $::env(OUTPUT_GATE_CELL) \
    [llength $sinks] [expr {[lindex $xs $middle] / 1000.0}] [expr {[lindex $ys $middle] / 1000.0}]]
}
if {[llength $skipped]} {
  set_cts_config -skip_nets $skipped
}

# clock trees
# Clock wires are estimated on M5, where the trunks run.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -repair_clock_nets

# tree roots at their ports
# The tree builder may leave a root buffer well away from its port (17 um on
# one placement, 21 ps later at SS for every sink and for the SRAM tap), so
# each root is moved into the row beside its pin and legalized with the rest.
set core [$block getCoreArea]
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set roots {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1 || ![string match BUF* [[[lindex $roots 0] getMaster] getName]]} {
    error "port $port drives [llength $roots] cells, expected its one root buffer"
  }
  set root [lindex $roots 0]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set master [$root getMaster]
  if {$pin_y < ([$core yMin] + [$core yMax]) / 2} {
    set root_y [$core yMin]
  } else {
    set root_y [expr {[$core yMax] - [$master getHeight]}]
  }
  $root setLocation [expr {$pin_x - [$master getWidth] / 2}] $root_y
  $root setPlacementStatus PLACED
  puts [format "tree root of %s: %s at %.3f %.3f" $port [$root getName] [expr {$pin_x / 1000.0}] [expr {$root_y / 1000.0}]]
}

# SRAM clock branch
# Each port gate stands beside its SRAM clock pin and drives only that pin,
# so the gate is the one level between the tap and the pin.
foreach gate $port_gates iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gates_x 0
set gates_y 0
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  incr gates_x $x
  incr gates_y $y
}
set gates_x [expr {$gates_x / [llength $sram_clock_pins]}]
set gates_y [expr {$gates_y / [llength $sram_clock_pins]}]

# The tap is the ungated tree net nearest to the port gates whose driver
# switches no later than SRAM_CLOCK_TAP at SS, with the wires estimated from
# placement.
set tap ""
set tap_distance ""
set queue [list $register_root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lassign [$output getAvgXY] found x y
    set distance [expr {abs($x - $gates_x) + abs($y - $gates_y)}]
    puts [format "SRAM clock tap candidate %s: %.1f ps, %.1f um" [[$output getNet] getName] $arrival [expr {$distance / 1000.0}]]
    if {$arrival > $::env(SRAM_CLOCK_TAP)} continue
    lappend queue [$output getNet]
    if {$tap eq "" || $distance < $tap_distance} {
      set tap [$output getNet]
      set tap_distance $distance
      set tap_arrival $arrival
    }
  }
}
if {$tap eq ""} {
  error "no tree net switches within $::env(SRAM_CLOCK_TAP) ps"
}
# The branch hangs on the tap through one tree buffer beside the tap's
# driver. Hung on the tap itself, the gates and their wire slowed every
# register below the tap by 26 to 42 ps at SS (20 at FF) against the rest
# of the balanced tree, and hold repair paid 1,381 buffers for that skew
# on run s2; the buffer adds one input pin to the tap.
set tap_driver ""
foreach iterm [$tap getITerms] {
  if {[$iterm isOutputSignal]} {
    set tap_driver [$iterm getInst]
  }
}
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_BRANCH_BUFFER)] sram_clock_branch_buf]
set branch_net [odb::dbNet_create $block sram_clock_branch]
$branch_net setSigType CLOCK
[$branch_buffer findITerm A] connect $tap
[$branch_buffer findITerm Y] connect $branch_net
lassign [$tap_driver getLocation] x y
$branch_buffer setLocation $x $y
$branch_buffer setPlacementStatus PLACED
foreach gate $port_gates {
  [$gate findITerm CLK] connect $branch_net
}
puts [format "SRAM clock: %d port gates on %s through %s, whose driver switches at %.1f ps and stands %.1f um from the gates" \
  [llength $port_gates] [$tap getName] [$branch_net getName] $tap_arrival [expr {$tap_distance / 1000.0}]]
global_connect
detailed_placement

# The gate's size and flavour set its pin's latency within about 50 ps. Each
# gate in turn takes a cell of SRAM_CLOCK_GATES by its own pin's latency at
# SS in the flow's estimate, the other gates standing: a read gate the
# fastest cell at or above SRAM_READ_CLOCK_TARGET (the slowest if none
# reaches it), since the read window has a hard lower edge, and a write gate
# the cell nearest to SRAM_WRITE_CLOCK_TARGET. One cell for all eight left
# the upper SRAMs' pins 6 to 7 ps later than the lower ones' (run full),
# since their gates stand further along the branch, and hold repair put 31
# buffers on their write data. A second pass settles the branch's load
# after the first.
proc sram_pin_latency {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
set first_master [[ord::get_db] findMaster [lindex $::env(SRAM_CLOCK_GATES) 0]]
foreach gate $port_gates {
  $gate swapMaster $first_master
}
estimate_parasitics -placement
foreach pass {1 2} {
  foreach gate $port_gates iterm $sram_clock_pins {
    set write [expr {[[$iterm getMTerm] getName] eq "wclk"}]
    if {$write} {
      set target $::env(SRAM_WRITE_CLOCK_TARGET)
    } else {
      set target $::env(SRAM_READ_CLOCK_TARGET)
    }
    set best ""
    set candidates {}
    foreach name $::env(SRAM_CLOCK_GATES) {
      set master [[ord::get_db] findMaster $name]
      $gate swapMaster $master
      set latency [sram_pin_latency $iterm]
      lappend candidates [format "%s %.1f" $name $latency]
      if {$best eq ""} {
        set better 1
      } elseif {$write} {
        set better [expr {abs($latency - $target) < abs($best_latency - $target)}]
      } elseif {$best_latency < $target} {
        set better [expr {$latency > $best_latency}]
      } else {
        set better [expr {$latency >= $target && $latency < $best_latency}]
      }
      if {$better} {
        set best $master
        set best_latency $latency
      }
    }
    $gate swapMaster $best
    puts [format "SRAM port gate %s, pass %d: %s at %.1f ps at SS against %s ps (%s)" [$gate getName] $pass \
      [$best getName] $best_latency $target [join $candidates ", "]]
  }
  estimate_parasitics -placement
}
estimate_parasitics -placement
foreach gate $port_gates iterm $sram_clock_pins {
  lassign [$gate getLocation] x y
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "SRAM port gate %s at %.3f %.3f: %s at %.1f ps at SS" [$gate getName] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# timing against the built tree
set ::clock_tree_built 1
read_constraints
hold_cells
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
# The SRAM inputs get their own hold margin in the repair, for the hold time
# that their typical-only view leaves out at SS.
set_clock_uncertainty -hold $::env(SRAM_HOLD_MARGIN) \
  [lmap iterm $sram_clock_pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "4_cts %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns
report_clock_skew > $build/reports/4_cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $build/reports/4_cts.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $build/reports/4_cts.rpt
report_design_area
save_stage 4_cts
