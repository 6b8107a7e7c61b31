# Metal-only ECO on the final layout: pins rewired as a change file says,
# and only the nets that the change touches routed again

# The functional constraints are read as written, as in the flow's ECO
# stage, so that the slacks of the report compare with its figures. The
# shift mode is not timed here; sign-off times it.
set ::constraints_as_written 1
source [file join [file dirname [info script]] setup.tcl]

set eco_dir $::env(ECO_DIR)
set work $eco_dir/work
file mkdir $work
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)

# change file
# Every line is checked against the database before anything is edited, so
# a refused change leaves no half-made edit behind.
set change_file $::env(ECO_CHANGE)
set line_number 0
proc refuse {message} {
  set where [expr {$::line_number eq "" ? "" : " line $::line_number"}]
  error "metal_eco: $::change_file$where: $message"
}

proc find_pin {instance_name pin_name} {
  set inst [$::block findInst $instance_name]
  if {$inst eq "NULL"} {
    refuse "no instance $instance_name (a metal-only change adds none)"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    refuse "instance $instance_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
    refuse "pin $instance_name $pin_name is a [[$iterm getMTerm] getSigType] pin"
  }
  return $iterm
}

proc pin_label {iterm} {
  return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

set instance_words {add insert create place remove delete move resize size swap replace remaster master rename buffer}
set pin_net [dict create]
set new_nets {}
set changed_nets {}
set edits {}
set handle [open $change_file]
set lines [split [read $handle] \n]
close $handle
foreach line $lines {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {![llength $words]} continue
  set command [lindex $words 0]
  if {$command in $instance_words} {
    refuse "'$command' would change an instance; a metal-only change rewires pins only"
  }
  switch -- $command {
    net {
      if {[llength $words] != 2} {
        refuse "expected: net NAME"
      }
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
        refuse "net $name exists already"
      }
      lappend new_nets $name
      lappend changed_nets $name
    }
    disconnect {
      if {[llength $words] != 3} {
        refuse "expected: disconnect INSTANCE PIN"
      }
      set iterm [find_pin {*}[lrange $words 1 2]]
      if {![dict exists $pin_net $iterm]} {
        set net [$iterm getNet]
        dict set pin_net $iterm [expr {$net eq "NULL" ? "" : [$net getName]}]
      }
      set old [dict get $pin_net $iterm]
      if {$old eq ""} {
        refuse "pin [pin_label $iterm] is not connected"
      }
      dict set pin_net $iterm ""
      lappend changed_nets $old
      lappend edits [list disconnect $iterm]
    }
    connect {
      if {[llength $words] != 4} {
        refuse "expected: connect INSTANCE PIN NET"
      }
      set iterm [find_pin {*}[lrange $words 1 2]]
      set name [lindex $words 3]
      set net [$block findNet $name]
      if {$net eq "NULL" && $name ni $new_nets} {
        refuse "no net $name (declare a new one with: net $name)"
      }
      if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK})} {
        refuse "net $name is a supply or special net"
      }
      if {![dict exists $pin_net $iterm]} {
        set current [$iterm getNet]
        dict set pin_net $iterm [expr {$current eq "NULL" ? "" : [$current getName]}]
      }
      set old [dict get $pin_net $iterm]
      if {$old ne ""} {
        refuse "pin [pin_label $iterm] is on net $old; disconnect it first"
      }
      dict set pin_net $iterm $name
      lappend changed_nets $name
      lappend edits [list connect $iterm $name]
    }
    default {
      refuse "unknown command '$command' (net, connect and disconnect are allowed)"
    }
  }
}
set line_number ""
if {![llength $edits]} {
  refuse "no pin is rewired"
}
set changed_nets [lsort -unique $changed_nets]

# pins of each changed net as the change leaves it
proc is_driver {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}}]
}
set net_pins [dict create]
foreach name $changed_nets {
  dict set net_pins $name {}
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![dict exists $pin_net $iterm]} {
      dict lappend net_pins $name $iterm
    }
  }
}
dict for {iterm name} $pin_net {
  if {$name ne ""} {
    dict lappend net_pins $name $iterm
  } elseif {![is_driver $iterm]} {
    refuse "input [pin_label $iterm] would be left open"
  }
}
dict for {name pins} $net_pins {
  set drivers {}
  set loads 0
  foreach iterm $pins {
    if {[is_driver $iterm]} {
      lappend drivers [pin_label $iterm]
    } else {
      incr loads
    }
  }
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        lappend drivers "port [$bterm getName]"
      } else {
        incr loads
      }
    }
  }
  if {[llength $drivers] > 1} {
    refuse "net $name would have [llength $drivers] drivers: [join $drivers {, }]"
  }
  if {$loads && ![llength $drivers]} {
    refuse "net $name would have loads and no driver"
  }
}
puts "metal_eco: change accepted, [llength $edits] pin edits, [llength $new_nets] new nets, nets [join $changed_nets { }]"

# timing from the flow's own extraction of the routed wires
proc timing {label} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::work/$label.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  return [list setup_$label [worst_slack -max -corner slow] hold_$label [worst_slack -min -corner fast] \
    electrical_$label $electrical]
}
set figures [timing before]

# edits
# Spares and their tie nets are dont_touch (setup.tcl), which the database
# also holds against a new connection, so the flag is lifted for the edit
# and set again afterwards.
set lifted {}
foreach edit $edits {
  set iterm [lindex $edit 1]
  set objects [list [$iterm getInst]]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  foreach object $objects {
    if {[$object isDoNotTouch] && $object ni $lifted} {
      lappend lifted $object
      $object setDoNotTouch 0
    }
  }
}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $lifted} {
    lappend lifted $net
    $net setDoNotTouch 0
  }
}

set start [clock milliseconds]
global_route -start_incremental
foreach name $new_nets {
  odb::dbNet_create $block $name
}
foreach edit $edits {
  lassign $edit action iterm name
  if {$action eq "disconnect"} {
    $iterm disconnect
  } else {
    $iterm connect [$block findNet $name]
  }
}
global_route -end_incremental

# routing of the changed nets
# The whole wire of each changed net goes, so the detailed router draws it
# anew on the guides of the incremental global route.
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The detailed router moves the wires of other nets to make way for new
# ones (one neighbour in a change of 32 nets on release 1.1). Each other
# wire is therefore taken off its net for the route, and the net made
# special with the same shapes, which the router never moves. The wires go
# back unchanged afterwards.
set changed_lookup [dict create]
foreach name $changed_nets {
  dict set changed_lookup $name 1
}
set held_wires {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_lookup [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held_wires $net $wire
}
puts "metal_eco: [expr {[llength $held_wires] / 2}] other nets held as special wires"

detailed_route -output_drc $work/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1

foreach {net wire} $held_wires {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}
set route_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
foreach object $lifted {
  $object setDoNotTouch 1
}

# checks of the routed result
proc violation_count {report} {
  if {![file exists $report]} {
    error "metal_eco: no violation report $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
set route_violations [violation_count $work/route_drc.rpt]
drt::check_drc -output_file $work/rule_drc.rpt
set rule_violations [violation_count $work/rule_drc.rpt]
set antenna_violations [check_antennas]
lappend figures {*}[timing after]

# results
write_db $work/metal_eco.odb
write_def $work/$design.def
write_verilog $work/$design.v
write_verilog -include_pwr_gnd $work/${design}_pg.v
set handle [open $work/changed_nets.txt w]
puts $handle [join $changed_nets \n]
close $handle
set handle [open $work/router.txt w]
puts $handle "route_seconds $route_seconds"
puts $handle "route_violations $route_violations"
puts $handle "rule_violations $rule_violations"
puts $handle "antenna_violations $antenna_violations"
foreach {key value} $figures {
  puts $handle "$key $value"
}
close $handle
puts [format "metal_eco: routed %d nets in %.1f s, %d violations left by the route, %d in the whole layout, %d nets with antenna violations" \
  [llength $changed_nets] $route_seconds $route_violations $rule_violations $antenna_violations]
