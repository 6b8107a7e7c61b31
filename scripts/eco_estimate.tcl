# Slack of each candidate change of scripts/eco_candidates.py, made in the
# timer with wire estimates on the nets it touches

proc give_up {text} {
  puts "eco_estimate FAIL: $text"
  exit 1
}

foreach name {NETLIST SPEF CORNER ESTIMATE_JOB ESTIMATE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name not set"
  }
}
foreach name {NETLIST SPEF ESTIMATE_JOB} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    give_up "no $name file $::env($name)"
  }
}
set corner $::env(CORNER)
switch $corner {
  SS { set check setup; set slack_property slack_max }
  FF { set check hold; set slack_property slack_min }
  default { give_up "CORNER must be SS or FF, not $corner" }
}
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/tsu_func.sdc"}]

# Job
# Read whole before the design is loaded, so that a bad job fails at once.
proc bad_job {number line} {
  give_up "$::env(ESTIMATE_JOB):$number: unparsed line: $line"
}
set candidates {}
set current ""
set tree ""
set finished 0
set number 0
set job_file [open $::env(ESTIMATE_JOB)]
while {[gets $job_file line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if {$finished} {
    bad_job $number $line
  }
  switch -- [lindex $words 0] {
    candidate {
      if {$current ne "" || [llength $words] != 3} { bad_job $number $line }
      set current [dict create rank [lindex $words 1] net [lindex $words 2] edits {} watches {} trees {}]
    }
    edit {
      if {$current eq ""} { bad_job $number $line }
      set edit [lrange $words 1 end]
      set shape [list [lindex $edit 0] [llength $edit]]
      if {$shape ni {{net 2} {disconnect 3} {connect 4}}} { bad_job $number $line }
      dict lappend current edits $edit
    }
    watch {
      if {$current eq "" || [llength $words] != 3 || [lindex $words 1] ni {path moved stays}} {
        bad_job $number $line
      }
      dict lappend current watches [lrange $words 1 2]
    }
    tree {
      if {$current eq "" || [llength $words] != 4 || [lindex $words 1] ni {before after}} {
        bad_job $number $line
      }
      set tree [llength [dict get $current trees]]
      dict lappend current trees [list [lindex $words 1] [lindex $words 2] [lindex $words 3] {}]
    }
    node {
      if {$tree eq "" || [llength $words] != 6
          || ![string is double -strict [lindex $words 3]] || [lindex $words 3] < 0
          || ![string is double -strict [lindex $words 4]] || [lindex $words 4] < 0} {
        bad_job $number $line
      }
      set trees [dict get $current trees]
      set item [lindex $trees $tree]
      lset item 3 [concat [lindex $item 3] [list [lrange $words 1 end]]]
      dict set current trees [lreplace $trees $tree $tree $item]
    }
    end {
      if {$current eq "" || $line ne "end candidate"} { bad_job $number $line }
      lappend candidates $current
      set current ""
      set tree ""
    }
    done {
      if {$current ne "" || $line ne "done"} { bad_job $number $line }
      set finished 1
    }
    default {
      bad_job $number $line
    }
  }
}
close $job_file
if {!$finished} {
  give_up "$::env(ESTIMATE_JOB): cut short, no 'done' line"
}
if {![llength $candidates]} {
  give_up "$::env(ESTIMATE_JOB): no candidate"
}

# Libraries and layout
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

# Constraints
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source [file join [file dirname [info script]] layout_timing.tcl]
time_gated_registers
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Name lookup
# Names come as the timer prints them, so brackets are escaped before they
# go into a pattern.
proc pattern {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

proc one_pin {name} {
  set pin [get_pins -quiet [pattern $name]]
  if {[llength $pin] != 1} {
    error "no pin $name in the netlist"
  }
  return $pin
}

proc one_net {name} {
  set net [get_nets -quiet [pattern $name]]
  if {[llength $net] != 1} {
    error "no net $name in the netlist"
  }
  return $net
}

proc net_of {pin} {
  # a disconnected pin gives NULL, not an empty list
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1 || $net eq "NULL"} {
    return ""
  }
  return [get_full_name $net]
}

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return untimed
  }
  return [format %.2f $value]
}

proc pin_slack {name} {
  return [slack_text [get_property [one_pin $name] $::slack_property]]
}

proc design_slack {} {
  if {$::check eq "setup"} {
    return [slack_text [worst_slack -max]]
  }
  return [slack_text [worst_slack -min]]
}

# Reduced parasitics
# The delay calculator takes a driver's pi model and Elmore delays before
# any parasitic network, so setting them stands in for a routed net. The
# laid-out reduction of each changed net is read first and set back after the
# candidate, because the network edits drop the net's SPEF network.
proc capture {driver} {
  set pin [one_pin $driver]
  set saved {}
  foreach rf {rise fall} {
    foreach min_max {min max} {
      lassign [sta::find_pi_elmore $pin $rf $min_max] c2 rpi c1
      if {$c2 eq ""} continue
      set delays {}
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        lassign [sta::find_elmore $pin $load $rf $min_max] delay
        if {$delay ne ""} {
          lappend delays [get_full_name $load] $delay
        }
      }
      lappend saved [list $rf $min_max $c2 $rpi $c1 $delays]
    }
  }
  return $saved
}

proc restore {driver saved} {
  set pin [one_pin $driver]
  foreach item $saved {
    lassign $item rf min_max c2 rpi c1 delays
    sta::set_pi_model_cmd $pin $rf $min_max $c2 $rpi $c1
    foreach {load delay} $delays {
      sta::set_elmore_cmd $pin [one_pin $load] $rf $min_max $delay
    }
  }
}

# Moments of the RC tree seen from the driver, after the pi reduction of
# O'Brien and Savarino, with each load's pin capacitance at this corner.
# Resistance in ohm and capacitance in fF, as the job gives them.
proc apply_tree {driver nodes} {
  set drive [one_pin $driver]
  set children [dict create]
  set load_of [dict create]
  set root ""
  foreach node $nodes {
    lassign $node id parent ohms farads pin
    dict set parent_of $id $parent
    dict set resistance $id [expr {$ohms * 1e-3}]
    set cap $farads
    if {$pin ne "-" && $pin ne $driver} {
      set load [one_pin $pin]
      if {[net_of $load] ne [net_of $drive]} {
        error "tree of $driver names $pin, which is not on its net"
      }
      set cap [expr {$cap + [get_property [sta::Pin_liberty_port $load] capacitance]}]
      dict set load_of $id $load
    }
    dict set capacitance $id $cap
    if {$parent eq "-"} {
      set root $id
    } else {
      dict lappend children $parent $id
    }
  }
  if {$root eq ""} {
    error "tree of $driver has no root"
  }
  set order [list $root]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set id [lindex $order $index]
    if {[dict exists $children $id]} {
      lappend order {*}[dict get $children $id]
    }
  }
  if {[llength $order] != [llength $nodes]} {
    error "tree of $driver does not hang from one root"
  }

  foreach id [lreverse $order] {
    set y1 [dict get $capacitance $id]
    set y2 0.0
    set y3 0.0
    if {[dict exists $children $id]} {
      foreach child [dict get $children $id] {
        lassign [dict get $moments $child] a b c
        set r [dict get $resistance $child]
        set y1 [expr {$y1 + $a}]
        set y2 [expr {$y2 + $b - $r * $a * $a}]
        set y3 [expr {$y3 + $c - 2.0 * $r * $a * $b + $r * $r * $a * $a * $a}]
      }
    }
    dict set moments $id [list $y1 $y2 $y3]
  }
  lassign [dict get $moments $root] y1 y2 y3
  if {$y3 <= 0.0 || $y2 >= 0.0} {
    # no resistance: the whole load sits at the driver
    set c1 [expr {max($y1 * 1e-6, 1e-9)}]
    set rpi 1e-6
  } else {
    set c1 [expr {min($y2 * $y2 / $y3, $y1)}]
    set rpi [expr {-$y3 * $y3 / ($y2 * $y2 * $y2)}]
  }
  set c2 [expr {max($y1 - $c1, 1e-9)}]
  foreach rf {rise fall} {
    sta::set_pi_model_cmd $drive $rf all [expr {$c2 * 1e-15}] [expr {$rpi * 1e3}] [expr {$c1 * 1e-15}]
  }

  dict set delay $root 0.0
  foreach id [lrange $order 1 end] {
    set below [lindex [dict get $moments $id] 0]
    dict set delay $id [expr {[dict get $delay [dict get $parent_of $id]] + [dict get $resistance $id] * $below}]
  }
  dict for {id load} $load_of {
    foreach rf {rise fall} {
      sta::set_elmore_cmd $drive $load $rf all [expr {max([dict get $delay $id], 1e-6) * 1e-12}]
    }
  }
}

# Change file edits, with their undo
proc apply_edits {edits} {
  set undo {}
  foreach edit $edits {
    lassign $edit command instance pin net
    switch $command {
      net {
        if {[llength [get_nets -quiet [pattern $instance]]]} {
          error "net $instance exists already"
        }
        make_net $instance
        set undo [linsert $undo 0 [list delete_net $instance]]
      }
      disconnect {
        set name $instance/$pin
        set old [net_of [one_pin $name]]
        if {$old eq ""} {
          error "pin $name is on no net"
        }
        disconnect_pin [pattern $old] [pattern $name]
        set undo [linsert $undo 0 [list connect_pin $old $name]]
      }
      connect {
        set name $instance/$pin
        set target [one_pin $name]
        if {[net_of $target] ne ""} {
          error "pin $name is on net [net_of $target]; disconnect it first"
        }
        one_net $net
        connect_pin [pattern $net] [pattern $name]
        set undo [linsert $undo 0 [list disconnect_pin $net $name]]
      }
    }
  }
  return $undo
}

proc undo_edits {undo} {
  foreach step $undo {
    lassign $step command first second
    switch $command {
      delete_net { delete_net [pattern $first] }
      connect_pin { connect_pin [pattern $first] [pattern $second] }
      disconnect_pin { disconnect_pin [pattern $first] [pattern $second] }
    }
  }
}

proc measure {candidate} {
  set values {}
  foreach watch [dict get $candidate watches] {
    lassign $watch role pin
    dict set values pin:$pin [pin_slack $pin]
  }
  dict set values design [design_slack]
  return $values
}

# Candidates
set out [open $::env(ESTIMATE_OUT) w]
puts $out "run $corner $check $::env(NETLIST) $::env(SPEF) $::env(ESTIMATE_JOB)"
set laid_worst [design_slack]
puts $out "worst $laid_worst"
foreach candidate $candidates {
  set rank [dict get $candidate rank]
  if {[catch {
    set drivers {}
    foreach tree [dict get $candidate trees] {
      lassign $tree state net driver
      if {$state eq "before"} {
        if {[net_of [one_pin $driver]] ne $net} {
          error "driver $driver is not on net $net"
        }
        dict set drivers $driver [capture $driver]
        if {![llength [dict get $drivers $driver]]} {
          error "net $net has no reduced parasitics, so $::env(SPEF) does not annotate it"
        }
      }
    }
    if {![dict size $drivers]} {
      error "no tree of the net as laid"
    }

    set laid [measure $candidate]
    foreach tree [dict get $candidate trees] {
      lassign $tree state net driver nodes
      if {$state eq "before"} {
        apply_tree $driver $nodes
      }
    }
    set before [measure $candidate]

    set undo [apply_edits [dict get $candidate edits]]
    foreach tree [dict get $candidate trees] {
      lassign $tree state net driver nodes
      if {$state eq "after"} {
        if {[net_of [one_pin $driver]] ne $net} {
          error "after the change, driver $driver is not on net $net"
        }
        apply_tree $driver $nodes
      }
    }
    set after [measure $candidate]

    undo_edits $undo
    dict for {driver saved} $drivers {
      restore $driver $saved
    }
    set back [measure $candidate]
  } message]} {
    puts $::errorInfo
    give_up "candidate $rank ([dict get $candidate net]): the timer cannot make the change: $message"
  }

  # Every candidate starts from the layout as laid, so the restore is checked.
  dict for {key value} $laid {
    set again [dict get $back $key]
    if {$value ne $again && !([string is double -strict $value] && [string is double -strict $again]
                              && abs($value - $again) <= 0.01)} {
      give_up "candidate $rank: $key came back at $again ps after the change was undone, not $value ps"
    }
  }
  puts $out "candidate $rank [dict get $candidate net]"
  foreach watch [dict get $candidate watches] {
    lassign $watch role pin
    puts $out [format "pin %s %s %s %s %s" $role $pin [dict get $laid pin:$pin] [dict get $before pin:$pin] \
      [dict get $after pin:$pin]]
  }
  puts $out [format "design %s %s %s" [dict get $laid design] [dict get $before design] [dict get $after design]]
  puts $out "end candidate"
  puts "eco_estimate: candidate $rank [dict get $candidate net] $check at $corner, path pin\
    [dict get $laid pin:[lindex [lsearch -inline -index 0 [dict get $candidate watches] path] 1]] ps as laid"
}
puts $out "done"
close $out
puts "eco_estimate: [llength $candidates] candidates timed at $corner ($check), written to $::env(ESTIMATE_OUT)"
