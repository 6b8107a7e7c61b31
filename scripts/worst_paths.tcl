# Worst setup and hold endpoints of the final layout at one corner and mode,
# with full clock paths, for scripts/worst_paths.py

set corner $::env(CORNER)
set mode $::env(MODE)

# sign-off's reference registers
# The helper takes the register nearest the mean clock arrival as each clock's
# port budget reference, and among registers a fraction of a ps apart a
# session of its own can pick another one than sign-off did. The budgets
# therefore count from the registers in the sign-off run's own constraints
# for this mode and corner, in the run folder above the parasitics.
set signoff_sdc [file join [file dirname [file dirname $::env(SPEF)]] timing $mode $corner effective.sdc]
if {![file isfile $signoff_sdc]} {
  puts "worst_paths FAIL: no sign-off constraints $signoff_sdc"
  exit 1
}
set signoff_pins [dict create]
set handle [open $signoff_sdc]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[string first reference_pin $line] < 0} continue
  if {![regexp {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{[^{}]+\}\]$} \
         $line -> clock pin]} {
    puts "worst_paths FAIL: $signoff_sdc:$line_number: unread reference line: $line"
    exit 1
  }
  dict set signoff_pins $clock $pin 1
}
close $handle
if {[dict size $signoff_pins] == 0} {
  puts "worst_paths FAIL: $signoff_sdc has no reference pin"
  exit 1
}
dict for {clock pins} $signoff_pins {
  if {[dict size $pins] != 1} {
    puts "worst_paths FAIL: $signoff_sdc gives $clock [dict size $pins] reference registers: [dict keys $pins]"
    exit 1
  }
}

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_verilog $::env(NETLIST)
link_design tsu
read_spef $::env(SPEF)

# port budgets from sign-off's registers
set references [dict create]
proc signoff_arrival {clock} {
  if {![dict exists $::signoff_pins $clock]} {
    puts "worst_paths FAIL: $::signoff_sdc has no reference register for $clock"
    exit 1
  }
  set name [lindex [dict keys [dict get $::signoff_pins $clock]] 0]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "worst_paths FAIL: reference register $name of $clock is not in the netlist"
    exit 1
  }
  dict set ::references $clock $name
  return [list -clock $clock -reference_pin $pin]
}

# The SDC sources the helper again, which would bring back its own pick, so
# sign-off's pick replaces it after every source of the helper.
set helper /opt/signoff/sdc.tcl
proc take_signoff_arrival {command code result operation} {
  if {[file normalize [lindex $command end]] eq $::helper} {
    proc ::at_mean_arrival {clock} { signoff_arrival $clock }
  }
}
trace add execution source leave take_signoff_arrival
source $helper
set ::clock_tree_built 1

# The timer passes no clock through a gate whose test enable is 1, so the
# gates' test enables are held at 0 before the SDC takes its port budgets.
# Otherwise every register behind a gate is untimed in shift mode.
source [file join [file dirname [info script]] layout_timing.tcl]
time_gated_registers
switch $mode {
  func { read_sdc $::env(SDC_FILE) }
  shift { read_sdc $::env(SDC_SHIFT_FILE) }
  default {
    puts "worst_paths FAIL: MODE is func or shift, not $mode"
    exit 1
  }
}
set_propagated_clock [all_clocks]

# port budget reference registers
dict for {clock pins} $signoff_pins {
  if {![dict exists $references $clock]} {
    puts "worst_paths FAIL: the $mode constraints ask for no reference of $clock, which sign-off had"
    exit 1
  }
}
set out_file $::env(PATHS_OUT)
set out [open $out_file w]
puts $out "run $corner $mode"
dict for {clock pin} $references {
  puts "worst_paths reference: $clock $pin"
  puts $out "reference $clock $pin"
}
close $out

proc write_line {text} {
  set out [open $::out_file a]
  puts $out $text
  close $out
}

# Every endpoint under the limit and the worst few, one path each. Path
# objects go stale once other timing queries run, so the pins are kept and
# each worst path is found again for its report.
set limit $::env(SLACK_LIMIT)
set count $::env(PATH_COUNT)
foreach delay {max min} {
  set worst [worst_slack -$delay]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    puts "worst_paths FAIL: no $delay paths at $corner in mode $mode"
    exit 1
  }
  write_line [format "worst %s %.4f" $delay $worst]

  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
  foreach path $paths {
    write_line [format "endpoint %s %.4f %s %s" $delay [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  write_line "total $delay [llength $paths]"

  # An endpoint can head a path in two groups (clk and path delay), so
  # only its worst path is kept.
  set worst_ends {}
  set seen [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    if {[dict exists $seen $name] || [llength $worst_ends] == $count} continue
    dict set seen $name 1
    lappend worst_ends [list [get_property $path slack] $end [get_property $path startpoint]]
  }
  set rank 0
  foreach item $worst_ends {
    lassign $item slack end start
    incr rank
    write_line [format "path %s %d %.4f %s %s" $delay $rank $slack [get_full_name $end] [get_full_name $start]]
    report_checks -path_delay $delay -from $start -to $end -format full_clock_expanded \
      -fields {input_pins} -digits 4 >> $out_file
    write_line "end path"
  }
}

write_line "done"
puts "worst_paths: $corner $mode written to $out_file"
