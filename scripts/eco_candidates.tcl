# Nets with more than one load on the worst setup paths at SS, with the slack
# of every load, for scripts/eco_candidates.py

proc give_up {text} {
  puts "eco_candidates FAIL: $text"
  exit 1
}

foreach name {NETLIST SPEF CANDIDATE_PATHS PATH_COUNT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name not set"
  }
}
foreach name {NETLIST SPEF} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    give_up "no $name file $::env($name)"
  }
}
set count $::env(PATH_COUNT)
if {![string is integer -strict $count] || $count < 1} {
  give_up "PATH_COUNT must be a whole number of 1 or more, not $count"
}
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/tsu_func.sdc"}]

# Libraries and layout
set corner SS
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_verilog $::env(NETLIST)
if {[catch {link_design tsu} message]} {
  give_up "netlist $::env(NETLIST) does not link as tsu: $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  give_up "cannot read $::env(SPEF): $message"
}

# Every driver of a load must carry the SPEF's parasitics. A netlist that
# the SPEF was not extracted from leaves most of them unannotated without an
# error. Unconnected outputs (an adder's unused carry, say) have none, so
# they are counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "unparsed annotation report: [string range [string trim $annotation] 0 200]"
}
set listed 0
set loaded {}
set section none
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section eq "partial" && [regexp {^  \S} $line]} {
    # a load that the partial driver above misses
  } elseif {$section ne "none" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } else {
      give_up "unparsed line of the annotation report: $line"
    }
    incr listed
    if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  } elseif {[string trim $line] ne ""} {
    give_up "unparsed line of the annotation report: $line"
  }
}
if {$listed != $unannotated + $partial} {
  give_up "annotation report lists $listed drivers, its counts give [expr {$unannotated + $partial}]"
}
set drivers [llength [get_pins -hierarchical * -filter "direction == output"]]
puts "eco_candidates: annotation [llength $loaded] of $drivers driver pins with loads unannotated,\
  $unannotated unannotated and $partial partially annotated in all"
if {[llength $loaded]} {
  give_up "$::env(SPEF) does not annotate [llength $loaded] drivers of the netlist's nets\
    (first [lindex $loaded 0]), so it was not extracted from this netlist"
}

# Constraints
# The gates' test enables are held at 0 before the SDC takes its port
# budgets from the clock tree, as in the other layout timing scripts.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source [file join [file dirname [info script]] layout_timing.tcl]
time_gated_registers
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Worst endpoints
# Each clock group is searched on its own, so every group's worst paths are
# taken and sorted here. An endpoint can head a path in two groups, so only
# its worst path is kept.
set found {}
foreach path [find_timing_paths -path_delay max -group_path_count [expr {4 * $count}] -endpoint_path_count 1] {
  lappend found [list [get_property $path slack] $path]
}
set chosen {}
set seen [dict create]
foreach item [lsort -real -index 0 $found] {
  lassign $item slack path
  set end [get_full_name [get_property $path endpoint]]
  if {[dict exists $seen $end] || abs($slack) > 1e20} continue
  dict set seen $end 1
  lappend chosen $path
  if {[llength $chosen] == $count} break
}
if {![llength $chosen]} {
  give_up "no setup path at $corner"
}

proc slack_of {pin} {
  set value [get_property $pin slack_max]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return untimed
  }
  return [format %.2f $value]
}

# Path walk
# Path objects go stale once another timing query runs, so each chosen
# path is taken apart into pin names before any load slack is asked for.
set walks {}
foreach path $chosen {
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  lappend walks [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] $pins]
}

proc pin_or_port {name} {
  if {[string first / $name] < 0} {
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} {
      return [list 1 $port]
    }
  }
  return [list 0 [get_pins $name]]
}

set out [open $::env(CANDIDATE_PATHS) w]
puts $out "run $corner $::env(NETLIST) $::env(SPEF)"
puts $out "annotation $drivers $unannotated $partial"
puts $out [format "worst %.2f" [worst_slack -max]]
set rank 0
foreach walk $walks {
  lassign $walk slack end start pins
  incr rank
  puts $out [format "path %d %.2f %s %s" $rank $slack $end $start]
  for {set index 1} {$index < [llength $pins]} {incr index} {
    lassign [pin_or_port [lindex $pins [expr {$index - 1}]]] source_port source
    lassign [pin_or_port [lindex $pins $index]] sink_port sink
    set drives [expr {[get_property $source direction] eq ($source_port ? "input" : "output")}]
    set takes [expr {[get_property $sink direction] eq ($sink_port ? "output" : "input")}]
    if {!$drives || !$takes} continue

    set net [get_nets -quiet -of_objects [expr {$sink_port ? $source : $sink}]]
    if {[llength $net] != 1} {
      give_up "no single net between [get_full_name $source] and [get_full_name $sink]"
    }
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        lappend loads [list pin [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
          [expr {[get_property $pin is_clock] ? "clock" : "data"}] [slack_of $pin]]
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        lappend loads [list port [get_full_name $port] port data [slack_of $port]]
      }
    }
    if {[llength $loads] < 2} continue
    set master [expr {$source_port ? "port" : [get_property [get_cells -of_objects $source] ref_name]}]
    puts $out [format "net %s %s %s %s %d" [get_full_name $net] [get_full_name $source] $master \
      [get_full_name $sink] [llength $loads]]
    foreach load $loads {
      puts $out "load [join $load { }]"
    }
  }
  puts $out "end path"
}
puts $out "done"
close $out
puts "eco_candidates: $rank paths written to $::env(CANDIDATE_PATHS)"
