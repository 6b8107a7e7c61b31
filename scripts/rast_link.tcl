# Rasterizer link of a saved stage at SS, for scripts/rast_link.py: the clock
# gates of the output register against their flops, and the full paths from
# rast_ready to every gate enable and from the register to every rast_* port

source [file join [file dirname [info script]] .. flow setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(RAST_LINK_SPEF)] && $::env(RAST_LINK_SPEF) ne ""} {
  read_spef $::env(RAST_LINK_SPEF)
} elseif {[regexp {^[56]_} $::env(FROM_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set report $::env(RAST_LINK_OUT)
set out [open $report w]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# gates of the output register
# The clock of each flop that drives a rast_* port is followed back through
# the tree's buffers to its gate.
set data_flops {}
foreach pin [get_fanin -to [get_ports {rast_data[*]}] -startpoints_only] {
  if {[get_property $pin is_register_clock]} {
    dict set data_flops [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set gates {}
set data_gates {}
foreach pin [get_fanin -to [get_ports {rast_valid rast_data[*]}] -startpoints_only] {
  if {![get_property $pin is_register_clock]} continue
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set net [[$inst findITerm CLK] getNet]
  set gate ""
  while {[set driver [net_driver $net]] ne "" && [is_repeater $driver]} {
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    dict set gates [$driver getName] $driver
    if {[dict exists $data_flops [get_full_name [get_cells -of_objects $pin]]]} {
      dict set data_gates [$driver getName] 1
    }
  } else {
    puts $out "ungated [$inst getName]"
  }
}
puts $out "gates [dict size $gates]"

set reached {}
foreach pin [get_fanout -from [get_ports rast_ready] -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend reached [get_full_name $cell]
  }
}
puts $out "reached [join [lsort $reached] { }]"

# Each gate's registers and the tree cells between them
dict for {name gate} $gates {
  lassign [centre $gate] gate_x gate_y
  set sinks {}
  set buffers 0
  set levels 0
  set queue [list [list [[$gate findITerm GCLK] getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        incr buffers
        set levels [expr {max($levels, $level + 1)}]
        lappend queue [list [[$load findITerm Y] getNet] [expr {$level + 1}]]
      } else {
        lappend sinks $load
      }
    }
  }
  set farthest 0.0
  set clocks {}
  foreach sink $sinks {
    lassign [centre $sink] x y
    set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
    lappend clocks [get_property [get_pins [$sink getName]/CLK] arrival_max_rise]
  }
  puts $out [format "gate %s cell %s data %d sinks %d at %.2f %.2f farthest %.2f buffers %d levels %d clock %.2f sinks_clock %.2f %.2f" \
    [get_full_name [get_cells [$gate getName]]] [[$gate getMaster] getName] [dict exists $data_gates $name] \
    [llength $sinks] $gate_x $gate_y \
    $farthest $buffers $levels [get_property [get_pins [$gate getName]/CLK] arrival_max_rise] \
    [tcl::mathfunc::min {*}$clocks] [tcl::mathfunc::max {*}$clocks]]
}
puts $out "paths"
close $out

# full paths
set fields {input_pins slew cap fanout}
foreach name [lsort [dict keys $gates]] {
  report_checks -path_delay max -corner slow -from [get_ports rast_ready] -to [get_pins $name/ENA] \
    -format full_clock_expanded -fields $fields -digits 2 >> $report
}
foreach port [lsort -dictionary [lmap port [get_ports {rast_valid rast_data[*]}] { get_full_name $port }]] {
  report_checks -path_delay max -corner slow -to [get_ports $port] \
    -format full_clock_expanded -fields $fields -digits 2 >> $report
}
puts "rast_link: [dict size $gates] gates of the output register, paths in $report"
