# Clock trees, then timing and hold repair against the propagated clocks

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
file mkdir $build/reports

# SRAM clock branch off the tree
# The tree builder would balance the SRAM clock pins and their gate with
# the registers. The SRAMs must be clocked well before the registers that
# write them (see the plan, SRAM clock branch), so the pins and the gate
# come off before the tree is built and are hung back on a high tree net
# afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    lappend srams $inst
  }
}
set sram_clock_pins {}
set gated_nets {}
foreach inst $srams {
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "SRAM pin [$inst getName]/$pin is not connected"
    }
    lappend sram_clock_pins $iterm
    lappend gated_nets [$net getName]
    $iterm disconnect
  }
}
set gated_nets [lsort -unique $gated_nets]
if {[llength $gated_nets] != 1} {
  error "the SRAM clock pins are on [llength $gated_nets] nets, expected the one gated net"
}
set sram_gate ""
foreach iterm [[$block findNet [lindex $gated_nets 0]] getITerms] {
  if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set sram_gate [$iterm getInst]
  }
}
if {$sram_gate eq ""} {
  error "no clock gate drives the SRAM clock net [lindex $gated_nets 0]"
}
set sram_gate_clock [$sram_gate findITerm CLK]
set register_root [$sram_gate_clock getNet]
$sram_gate_clock disconnect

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
# Arrivals on the ungated part of the register tree, at the slow corner,
# with the wires estimated from placement.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pin_x 0
set pin_y 0
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  incr pin_x $x
  incr pin_y $y
}
set pin_x [expr {$pin_x / [llength $sram_clock_pins]}]
set pin_y [expr {$pin_y / [llength $sram_clock_pins]}]

# The tap is the ungated tree net nearest to the SRAM clock pins whose
# driver switches no later than SRAM_CLOCK_TAP.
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
    if {$arrival > $::env(SRAM_CLOCK_TAP)} continue
    lappend queue [$output getNet]
    lassign [$output getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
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

# The gate sits in the channel between the copies, at the pins' centre,
# and drives one buffer for each SRAM, which stands beside the SRAM's clock
# pins.
$sram_gate swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
$sram_gate setLocation $pin_x $pin_y
$sram_gate setPlacementStatus PLACED
$sram_gate_clock connect $tap
set gated_net [$block findNet [lindex $gated_nets 0]]
$gated_net setSigType CLOCK

# Each buffer draws about 45 uA, the most of any cell in the channel, so it
# stands at the M5 supply strap nearest to its SRAM's clock pins. At the
# pins' centre it fell at the end of a channel rail, beyond the last via
# stack, and carried the block's worst supply drop.
proc nearest_strap {block x y} {
  set rows_x {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      lappend rows_x [list [$box xMin] [$box xMax]]
    }
  }
  set best ""
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      if {$y < [$wire yMin] || $y > [$wire yMax]} continue
      set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
      foreach span $rows_x {
        lassign $span low high
        if {$centre < $low || $centre > $high} continue
        if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
          set best $centre
        }
      }
    }
  }
  if {$best eq ""} {
    error "no M5 supply strap over a row at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  return $best
}

set pins_by_sram [dict create]
foreach iterm $sram_clock_pins {
  dict lappend pins_by_sram [[$iterm getInst] getName] $iterm
}
set buffer_count 0
dict for {sram pins} $pins_by_sram {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] sram_clock_buffer_$buffer_count]
  set buffer_y [expr {$sum_y / [llength $pins]}]
  set strap_x [nearest_strap $block [expr {$sum_x / [llength $pins]}] $buffer_y]
  $buffer setLocation [expr {$strap_x - [[$buffer getMaster] getWidth] / 2}] $buffer_y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block sram_clock_$buffer_count]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $sram_net
  foreach iterm $pins {
    $iterm connect $sram_net
  }
  incr buffer_count
}
puts [format "SRAM clock: gate %s (%s) on %s, whose driver switches at %.1f ps and stands %.1f um from the pins, and %d buffers" \
  [$sram_gate getName] $::env(SRAM_CLOCK_GATE) [$tap getName] $tap_arrival [expr {$tap_distance / 1000.0}] $buffer_count]
global_connect
detailed_placement
for {set index 0} {$index < $buffer_count} {incr index} {
  lassign [[$block findInst sram_clock_buffer_$index] getLocation] x y
  puts [format "SRAM clock buffer %d at %.3f %.3f" $index [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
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
