# Clock trees, then timing and hold repair against the propagated clocks

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
file mkdir $build/reports

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. They come off before the tree is built and go
# back on the gated branch of the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "SRAM pin [$inst getName]/$pin is not connected"
    }
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# clock trees
# Clock wires are estimated on M5, where the trunks run.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -repair_clock_nets

# SRAM clock pins back on the gated branch
# Each pin joins the leaf net of the gated tree whose driver is nearest.
proc gated_leaf_nets {root_name} {
  set block [ord::get_db_block]
  set queue [list [$block findNet $root_name]]
  set leaves {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK" || [string match clk* [$inst getName]]} {
          lappend queue [$out getNet]
          continue
        }
      }
      set drives_sink 1
    }
    if {$drives_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance ""
  foreach net $leaves {
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      lassign [$candidate getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Where the SRAMs have a clock gate of their own, the gate has no tree below
# it. Each row of SRAMs then gets one clock buffer in the channel, beside
# the clock pins of both copies, so that the gate does not drive the long
# wire to all eight pins itself.
set row_pins {}
foreach item $sram_clocks {
  lassign $item iterm root_name
  set leaves [gated_leaf_nets $root_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {[llength $leaves]} {
    set leaf [nearest_leaf $leaves $pin_x $pin_y]
    $iterm connect $leaf
    puts "SRAM clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
  } else {
    set row [lindex [[$iterm getInst] getLocation] 1]
    dict lappend row_pins [list $root_name $row] $iterm
  }
}
set buffer_count 0
dict for {key pins} $row_pins {
  lassign $key root_name row
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr sum_x $pin_x
    incr sum_y $pin_y
  }
  set count [llength $pins]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUFFER)] sram_clock_buffer_$buffer_count]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$buffer_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $root_name]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  puts "SRAM clock: [$buffer getName] drives $count pins from $root_name"
  incr buffer_count
}
global_connect
detailed_placement

# timing against the built tree
set ::clock_tree_built 1
read_constraints
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
# The SRAM inputs get their own hold margin in the repair, because their
# typical-only view hides the spread of the slow and fast corners.
set sram_clock_pins [lmap item $sram_clocks { get_pins [[[lindex $item 0] getInst] getName]/[[[lindex $item 0] getMTerm] getName] }]
set_clock_uncertainty -hold $::env(SRAM_HOLD_MARGIN) $sram_clock_pins
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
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
