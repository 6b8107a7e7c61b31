# Leakage recovery: cells with slack go to a slower Vt of the same footprint

# Both modes are timed as the SDCs are written. The flow's read_constraints
# frees scan_en for the repair stages, but on this block that made some func
# endpoints look up to 14 ps better at setup and 20 ps at hold than with
# scan_en held at 0, so a swap judged that way could fail at sign-off.
set ::constraints_as_written 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
file mkdir $reports
set setup_margin $::env(ROUTED_SETUP_MARGIN)
set hold_margin $::env(ROUTED_HOLD_MARGIN)

# modes and scenes
# The func mode keeps the corners slow and fast of setup.tcl. The shift mode
# gets scenes of its own before its SDC is read, because the port budgets
# take the clock arrival of the mode's first scene.
set_mode func
read_constraints
set slow_files {}
set fast_files {}
foreach vt $::env(VT_TAGS) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend slow_files [kit_library $group $vt SS]
    lappend fast_files [kit_library $group $vt FF]
  }
}
set slow_files [concat $slow_files $::env(MACRO_LIBS)]
set fast_files [concat $fast_files $::env(MACRO_LIBS)]
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_files
define_scene shift_fast -mode shift -liberty $fast_files
read_sdc $::env(SDC_SHIFT_FILE)
set_propagated_clock [all_clocks]
set_mode func
set setup_scenes {slow shift_slow}
set hold_scenes {fast shift_fast}

# routed parasitics
# Swapped cells keep their pins and wires, so the extraction stays valid
# through the swaps. It is run again at the end as a check.
proc extract_wires {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build/5_3_recover.spef
  read_spef $::build/5_3_recover.spef
}
extract_wires

proc worst_of {side scenes} {
  set worst ""
  foreach scene $scenes {
    set slack [worst_slack -$side -scene $scene]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc timing_line {} {
  set fields {}
  foreach scene [concat $::setup_scenes $::hold_scenes] {
    lappend fields [format "%s setup %.1f hold %.1f" $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return [join $fields ", "]
}

# Vt flavours
# Suffixes from the slowest flavour to the fastest.
set flavours {R L SL}
proc flavour_of {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

proc vt_mix {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    set flavour [flavour_of $name]
    if {$flavour ne ""} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc mix_line {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set fields {}
  foreach {flavour tag} {R RVT L LVT SL SLVT} {
    set count [dict get $counts $flavour]
    lappend fields [format "%s %d (%.1f%%)" $tag $count [expr {100.0 * $count / $total}]]
  }
  return "cells $total: [join $fields {, }]"
}

# Standard-cell leakage at SS; the SRAMs' row is their Liberty figure alone.
proc leakage_slow {} {
  set text [sta::with_output_to_variable report { report_power -corner slow -digits 6 }]
  set rows [dict create]
  foreach line [split $report \n] {
    if {[llength $line] >= 5 && [lindex $line 0] in {Macro Pad Total}} {
      dict set rows [lindex $line 0] [lindex $line 3]
    }
  }
  if {![dict exists $rows Total] || ![dict exists $rows Macro]} {
    error "report_power gave no Total or Macro row"
  }
  set pads [expr {[dict exists $rows Pad] ? [dict get $rows Pad] : 0}]
  return [expr {[dict get $rows Total] - [dict get $rows Macro] - $pads}]
}

proc limit_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Footprint check
# A twin must have the same size, the same pins with the same shapes, and
# the same obstructions on the routing layers, so that every wire and via
# stays legal. The kit's flavours differ only in their implant layers.
proc shape_key {master} {
  set key [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    lappend key [$mterm getName] [$mterm getSigType] [$mterm getIoType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend key [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend key [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $key
}

set twin_cache [dict create]
proc twin {master flavour} {
  set name [$master getName]
  if {[dict exists $::twin_cache $name $flavour]} {
    return [dict get $::twin_cache $name $flavour]
  }
  set found ""
  regsub {_(R|L|SL)$} $name "_$flavour" twin_name
  set candidate [$::db findMaster $twin_name]
  if {$candidate ne "NULL" && [shape_key $candidate] eq [shape_key $master]} {
    set found $candidate
  }
  dict set ::twin_cache $name $flavour $found
  return $found
}

# rasterizer link
# The rasterizer's flops are placed farther away than the block's, so the
# link keeps the cells that timing repair sized for it: the cone from
# rast_ready to the output register's clock gate enables, and the output
# flops with the logic and buffers that drive the rast_* ports.
proc cone_back {iterms} {
  set found [dict create]
  while {[llength $iterms]} {
    set net [[lindex $iterms 0] getNet]
    set iterms [lrange $iterms 1 end]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $found [$inst getName]]} continue
      dict set found [$inst getName] $inst
      if {[[$inst getMaster] isSequential]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend iterms $iterm
        }
      }
    }
  }
  return $found
}

proc cone_forward {net} {
  set found [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [dict exists $found [$inst getName]]} continue
      dict set found [$inst getName] $inst
      if {[[$inst getMaster] isSequential]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  return $found
}

set outputs [dict create]
foreach port [$block getBTerms] {
  if {![string match rast_* [$port getName]] || [$port getIoType] ne "OUTPUT"} continue
  foreach driver [[$port getNet] getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    dict set outputs [$inst getName] $inst
    if {![[$inst getMaster] isSequential]} {
      set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      set outputs [dict merge $outputs [cone_back $inputs]]
    }
  }
}

# The output flops hang straight on their clock gates (flow/cts.tcl).
set gates [dict create]
dict for {name inst} $outputs {
  if {![[$inst getMaster] isSequential]} continue
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict set gates [[$iterm getInst] getName] [[$iterm getInst] findITerm ENA]
    }
  }
}
set ready_port [$block findBTerm rast_ready]
if {[dict size $gates] == 0 || $ready_port eq "NULL"} {
  error "5_3_recover: found [dict size $gates] output register gates and rast_ready [expr {$ready_port eq "NULL" ? "missing" : "present"}]"
}
set ready_cone [cone_forward [$ready_port getNet]]
set link [dict create]
dict for {name inst} [cone_back [dict values $gates]] {
  if {[dict exists $ready_cone $name] && ![[$inst getMaster] isSequential]} {
    dict set link $name $inst
  }
}
set enable_cells [dict size $link]
set link [dict merge $link $outputs]
if {$enable_cells == 0 || [dict size $link] == $enable_cells} {
  error "5_3_recover: the rasterizer link has $enable_cells enable cells and [dict size $outputs] output cells"
}
puts "5_3_recover: rasterizer link of [dict size $gates] clock gates, $enable_cells enable cells and [dict size $outputs] output cells kept"

# candidates
# Physical-only cells, clock gates, dont_touch cells, the rasterizer link
# and every cell that drives a clock net stay as they are: the tree's skew
# and slew were built for them.
set candidates {}
set inst_of [dict create]
set skipped [dict create clock 0 gate 0 dont_touch 0 link 0]
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL || ref_name =~ *_ASAP7_75t_L"] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} {
    error "5_3_recover: no instance [get_full_name $cell] in the database"
  }
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  if {[string match ICG* [$master getName]]} {
    dict incr skipped gate
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr skipped dont_touch
    continue
  }
  if {[dict exists $link [$inst getName]]} {
    dict incr skipped link
    continue
  }
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {$clock_driver} {
    dict incr skipped clock
    continue
  }
  lappend candidates [list $inst $cell]
  dict set inst_of [get_full_name $cell] $inst
}
puts "5_3_recover: [llength $candidates] candidate cells; left alone: [dict get $skipped clock] clock-net drivers,\
  [dict get $skipped gate] clock gates, [dict get $skipped dont_touch] dont_touch, [dict get $skipped link] rasterizer link"

proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# starting point
set mix_before [vt_mix]
set leakage_before [leakage_slow]
set timing_before [timing_line]
set worst_setup_before [worst_of max $setup_scenes]
set worst_hold_before [worst_of min $hold_scenes]
set limits_before [limit_violations]
set bin 20
set top 300
puts "5_3_recover before: [mix_line $mix_before]"
puts [format "5_3_recover before: standard-cell leakage at SS %.3f uW" [expr {$leakage_before * 1e6}]]
puts "5_3_recover before: $timing_before"

# An endpoint already under a margin may not lose slack, and no other one may
# fall under it.
proc endpoint_floors {side margin scenes} {
  set floors [dict create]
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      dict set floors $scene $endpoint [get_property $path slack]
    }
  }
  return $floors
}
set setup_floors [endpoint_floors max $setup_margin $setup_scenes]
set hold_floors [endpoint_floors min $hold_margin $hold_scenes]

# Path group of a path, for the tally of what limited the recovery: the
# port bus at either end, else the unit of the endpoint.
proc path_group {path} {
  foreach end {endpoint startpoint} {
    set name [get_full_name [get_property $path $end]]
    if {[string first / $name] < 0} {
      return "port [regsub {\[\d+\]$} $name {}]"
    }
  }
  set name [get_full_name [get_property $path endpoint]]
  return "unit [lindex [split $name .] 0]"
}
set limits [dict create]

# endpoint slack at SS, func mode, with the path group of the near ones
proc setup_slacks {} {
  set slacks [dict create]
  set near [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
      if {$slack < $::setup_margin + 2 * $::bin} {
        dict set near $endpoint [path_group $path]
      } else {
        dict unset near $endpoint
      }
    }
  }
  set groups [dict create]
  foreach group [dict values $near] {
    dict incr groups $group
  }
  return [list [dict values $slacks] $groups]
}
proc histogram {slacks} {
  set counts [dict create]
  foreach slack $slacks {
    set index [expr {$slack >= $::top ? $::top : int(floor($slack / $::bin)) * $::bin}]
    dict incr counts $index
  }
  return $counts
}
lassign [setup_slacks] slacks near_before
set histogram_before [histogram $slacks]

# Clock nets from a register up to the clock port
proc clock_nets {cell} {
  set seen [dict create]
  set nets {}
  set pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
  while {[llength $pins]} {
    set net [get_nets -quiet -of_objects [lindex $pins 0]]
    set pins [lrange $pins 1 end]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    lappend nets $net
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
        if {[llength [get_property $input clocks]]} {
          lappend pins $input
        }
      }
    }
  }
  return $nets
}

# One cell of the batch on each path that misses: the swapped cell with the
# longest stage delay, else a swapped cell beside the path, else a swapped
# register in the clock tree of either end. Beside the path are the loads
# of its nets, whose input capacitance slows the driver, and the drivers of
# the path cells' other inputs, because the timer takes the worst slew over
# all inputs of a cell. With all set, every swapped cell on such a path is
# taken.
proc missing_cells {batch all} {
  set found [dict create]
  set missed 0
  foreach {side scenes margin floors} [list max $::setup_scenes $::setup_margin $::setup_floors \
                                            min $::hold_scenes $::hold_margin $::hold_floors] {
    foreach scene $scenes {
      foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set limit $margin
        if {[dict exists $floors $scene $endpoint]} {
          set limit [expr {min($margin, [dict get $floors $scene $endpoint])}]
        }
        if {[get_property $path slack] >= $limit} continue
        incr missed
        set on_path {}
        set nearby {}
        set previous ""
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          set arrival [get_property $point arrival]
          set cell [get_cells -quiet -of_objects $pin]
          if {$cell ne "" && $previous ne "" && [get_property $pin direction] eq "output"} {
            set name [get_full_name $cell]
            if {[dict exists $batch $name]} {
              lappend on_path [list $name [expr {$arrival - $previous}]]
            }
          }
          set previous $arrival
          if {[llength $on_path] == 0} {
            set nets [get_nets -quiet -of_objects $pin]
            if {$cell ne "" && [get_property $pin direction] eq "input"} {
              lappend nets {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == input"]]
            }
            foreach net $nets {
              foreach other [get_pins -quiet -of_objects $net] {
                set name [get_full_name [get_cells -of_objects $other]]
                if {[dict exists $batch $name]} {
                  lappend nearby $name
                }
              }
            }
          }
        }
        # A swapped register loads the clock tree of both ends.
        if {[llength $on_path] == 0 && [llength $nearby] == 0} {
          foreach end {startpoint endpoint} {
            set pin [get_property $path $end]
            if {[get_property $pin is_port]} continue
            foreach net [clock_nets [get_cells -of_objects $pin]] {
              foreach load [get_pins -quiet -of_objects $net] {
                set name [get_full_name [get_cells -of_objects $load]]
                if {[dict exists $batch $name]} {
                  lappend nearby $name
                }
              }
            }
          }
        }
        if {[llength $on_path] && $all} {
          set chosen [lmap item $on_path { lindex $item 0 }]
        } elseif {[llength $on_path]} {
          set chosen [list [lindex [lsort -real -decreasing -index 1 $on_path] 0 0]]
        } else {
          set chosen [lrange $nearby 0 0]
        }
        foreach name $chosen {
          if {![dict exists $found $name]} {
            dict set found $name "$side [path_group $path]"
          }
        }
      }
    }
  }
  return [list $missed $found]
}

proc swap_back {batch names} {
  foreach name $names {
    [dict get $::inst_of $name] swapMaster [dict get $batch $name]
    dict unset batch $name
  }
  return $batch
}

# Swap in batches, one flavour step at a time and from the cells with the
# most slack down, and take back swaps on the paths that then miss. The
# batches are steps of the shortest clock period, so that few swaps meet on
# one path at a time.
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] { get_property $clock period }]]
set steps {0.40 0.25 0.16 0.11 0.08 0.06 0.045 0.035 0.025 0.018 0.012 0.008 0.004 0}
set original [dict create]
foreach item $candidates {
  set inst [lindex $item 0]
  dict set original [$inst getName] [[$inst getMaster] getName]
}
set rejected [dict create]
set start [clock seconds]

# retry
# With RECOVER_RETRY at 1 both flavour steps run once more after the first
# attempt, with the taken-back swaps cleared. A swap goes back when its path
# misses together with others of its batch, and is otherwise never tried
# again, though the path may have room for it alone.
set retry [expr {[info exists ::env(RECOVER_RETRY)] ? $::env(RECOVER_RETRY) : 0}]
set attempts [expr {$retry ? {main retry} : {main}}]
set taken_back [dict create]
set retried [dict create]

foreach attempt $attempts {
  set tag [expr {$attempt eq "retry" ? "retry " : ""}]
  if {$attempt eq "retry"} {
    set rejected [dict create]
  }
  foreach {from target} {SL L L R} {
    set pass_done 0
    set pass_back 0
    foreach step $steps {
      set floor [expr {$setup_margin + $step * $period}]
      set batch [dict create]
      foreach item $candidates {
        lassign $item inst cell
        set name [get_full_name $cell]
        set master [$inst getMaster]
        if {[flavour_of [$master getName]] ne $from || [dict exists $rejected $target $name]} continue
        if {$attempt eq "retry" && ![dict exists $retried $target $name]} {
          dict set retried $target $name untried
        }
        set slower [twin $master $target]
        if {$slower eq ""} {
          dict set rejected $target $name 1
          continue
        }
        if {[cell_slack $cell] < $floor} continue
        dict set batch $name $master
        $inst swapMaster $slower
      }
      if {[dict size $batch] == 0} continue
      set swapped [dict size $batch]

      # Late rounds take every swapped cell of a missing path, so that the
      # loop ends.
      set missed 0
      for {set round 0} {$round < 60} {incr round} {
        lassign [missing_cells $batch [expr {$round >= 40}]] missed found
        if {$missed == 0} break
        if {[dict size $found] == 0} {
          foreach name [dict keys $batch] {
            dict set found $name "no swap on the path"
          }
        }
        dict for {name group} $found {
          dict set rejected $target $name 1
          dict incr limits $group
          if {$attempt eq "retry"} {
            dict set retried $target $name [lindex $group 0]
          } else {
            dict set taken_back $target $name [lindex $group 0]
          }
        }
        set batch [swap_back $batch [dict keys $found]]
        incr pass_back [dict size $found]
      }
      if {$missed} {
        error "5_3_recover: paths still miss after 60 rounds of taking swaps back"
      }
      if {$attempt eq "retry"} {
        foreach name [dict keys $batch] {
          dict set retried $target $name kept
        }
      }
      incr pass_done [dict size $batch]
      puts [format "5_3_recover %s%s to %s, cells over %.0f ps: %d swapped, %d kept after %d rounds, worst setup %.1f hold %.1f" \
        $tag $from $target $floor $swapped [dict size $batch] $round [worst_of max $setup_scenes] [worst_of min $hold_scenes]]
    }
    puts "5_3_recover $tag$from to $target: $pass_done cells kept, $pass_back taken back"
  }
}
set seconds [expr {[clock seconds] - $start}]

# check against a fresh extraction
extract_wires
set mix_after [vt_mix]
set leakage_after [leakage_slow]
set timing_after [timing_line]
set worst_setup_after [worst_of max $setup_scenes]
set worst_hold_after [worst_of min $hold_scenes]
set limits_after [limit_violations]

set moves [dict create SL_L 0 SL_R 0 L_R 0]
foreach item $candidates {
  set inst [lindex $item 0]
  set from [flavour_of [dict get $original [$inst getName]]]
  set to [flavour_of [[$inst getMaster] getName]]
  if {$from ne $to} {
    dict incr moves ${from}_$to
  }
}

lassign [setup_slacks] slacks near_after
set histogram_after [histogram $slacks]

set report [open $reports/5_3_recover.rpt w]
puts $report "# leakage recovery of [file tail $build], written by flow/recover.tcl"
puts $report "netlist before\t$build/5_2_eco.v"
puts $report "def before\t$build/5_2_eco.def"
puts $report "netlist after\t$build/5_3_recover.v"
puts $report "margin setup\t$setup_margin"
puts $report "margin hold\t$hold_margin"
foreach {tag counts} [list before $mix_before after $mix_after] {
  foreach flavour $flavours {
    puts $report "cells $tag $flavour\t[dict get $counts $flavour]"
  }
}
puts $report [format "leakage SS before\t%.6g" $leakage_before]
puts $report [format "leakage SS after\t%.6g" $leakage_after]
dict for {move count} $moves {
  puts $report "swapped $move\t$count"
}
foreach {tag scenes} [list setup $setup_scenes hold $hold_scenes] {
  foreach scene $scenes {
    set side [expr {$tag eq "setup" ? "max" : "min"}]
    puts $report [format "worst %s %s after\t%.2f" $tag $scene [worst_slack -$side -scene $scene]]
  }
}
puts $report [format "worst setup before\t%.2f" $worst_setup_before]
puts $report [format "worst hold before\t%.2f" $worst_hold_before]
foreach {tag counts} [list before $histogram_before after $histogram_after] {
  foreach index [lsort -integer [dict keys $counts]] {
    puts $report "histogram $tag $index\t[dict get $counts $index]"
  }
}
foreach {tag groups} [list before $near_before after $near_after] {
  dict for {group count} $groups {
    puts $report "near $tag $group\t$count"
  }
}
dict for {group count} $limits {
  puts $report "taken back $group\t$count"
}
dict for {name inst} $link {
  puts $report "link cell $name\t[[$inst getMaster] getName]"
}
# Outcome of each retried cell (kept, max or min for the side of the path
# that took it back again, no for a whole batch, untried when its slack
# stayed under the floor), and what took it back in the first attempt.
dict for {target cells} $retried {
  dict for {name outcome} $cells {
    set first [expr {[dict exists $taken_back $target $name] ? [dict get $taken_back $target $name] : "untried"}]
    puts $report "retry cell $name\t$target $outcome $first"
  }
}
close $report

puts "5_3_recover after: [mix_line $mix_after]"
puts [format "5_3_recover after: standard-cell leakage at SS %.3f uW (before %.3f)" [expr {$leakage_after * 1e6}] [expr {$leakage_before * 1e6}]]
puts "5_3_recover slew and capacitance limit violations: before $limits_before, after [limit_violations]"
puts "5_3_recover after: $timing_after"
puts "5_3_recover swaps: SLVT to LVT [dict get $moves SL_L], SLVT to RVT [dict get $moves SL_R], LVT to RVT [dict get $moves L_R], in $seconds s"
puts "5_3_recover setup slack at SS (func), endpoints by $bin ps bin, before and after:"
set most [tcl::mathfunc::max {*}[dict values $histogram_before] {*}[dict values $histogram_after]]
foreach index [lsort -integer -unique [concat [dict keys $histogram_before] [dict keys $histogram_after]]] {
  set label [expr {$index >= $top ? ">= $top" : "$index"}]
  set before [expr {[dict exists $histogram_before $index] ? [dict get $histogram_before $index] : 0}]
  set after [expr {[dict exists $histogram_after $index] ? [dict get $histogram_after $index] : 0}]
  puts [format "  %8s %6d %6d %s" $label $before $after [string repeat # [expr {int(ceil(60.0 * $after / $most))}]]]
}
puts "5_3_recover endpoints under [expr {$setup_margin + 2 * $bin}] ps at SS after, by path group:"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $near_after] {
  puts [format "  %-40s %d" $group $count]
}
puts "5_3_recover swaps taken back, by path group:"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $limits] {
  puts [format "  %-40s %d" $group $count]
}

# worst paths after recovery
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $reports/5_3_recover_paths.rpt
report_checks -path_delay max -scenes shift_slow -group_path_count 5 -format end >> $reports/5_3_recover_paths.rpt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 -format end >> $reports/5_3_recover_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {capacitance slew fanout} >> $reports/5_3_recover_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_3_recover_paths.rpt

if {$worst_setup_after < min($setup_margin, $worst_setup_before) ||
    $worst_hold_after < min($hold_margin, $worst_hold_before)} {
  error "5_3_recover: timing below the margins after the fresh extraction"
}
foreach before $limits_before after $limits_after {
  if {$after > $before} {
    error "5_3_recover: slew or capacitance limit violations rose from $limits_before to $limits_after"
  }
}

save_stage 5_3_recover
