# Flow checks on the globally placed design, one constraint mode a run

set mode $::env(CHECK_MODE)
if {$mode eq "shift"} {
  set ::env(SDC_FILE) $::env(SDC_SHIFT_FILE)
}
set ::constraints_as_written 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
file mkdir $build/reports
set failures {}

# unconstrained endpoints
# An endpoint counts as unconstrained only if neither mode times it, since
# the scan ports are timed in shift alone.
proc read_endpoints {file} {
  set handle [open $file]
  set found {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "*unconstrained*" [string tolower $line]]} continue
    if {[string match "Warning:*" $line] || [string match {\[*} $line]} continue
    lappend found $line
  }
  close $handle
  return [lsort -unique $found]
}
# A path bounded by set_max_delay alone (the asynchronous resets) is timed,
# although it has no clocked start and the constraint check lists it.
proc timed_by_exception {name} {
  set objects [get_pins -quiet $name]
  if {![llength $objects]} {
    set objects [get_ports -quiet $name]
  }
  if {![llength $objects]} {
    return 0
  }
  with_output_to_variable report {report_checks -to $objects -format end}
  return [regexp {\((MET|VIOLATED)\)} $report]
}
set list_file $build/reports/unconstrained_$mode.txt
check_setup -unconstrained_endpoints -verbose > $list_file
set endpoints {}
foreach endpoint [read_endpoints $list_file] {
  if {![timed_by_exception $endpoint]} {
    lappend endpoints $endpoint
  }
}
set handle [open $list_file w]
puts $handle [join $endpoints "\n"]
close $handle
puts "$mode: [llength $endpoints] endpoints untimed in this mode"
if {$mode eq "func"} {
  set shift_file $build/reports/unconstrained_shift.txt
  if {![file exists $shift_file]} {
    error "no list of the shift mode's untimed endpoints ($shift_file)"
  }
  set shift [read_endpoints $shift_file]
  set untimed {}
  foreach endpoint $endpoints {
    if {$endpoint in $shift} {
      lappend untimed $endpoint
    }
  }
  if {[llength $untimed]} {
    lappend failures "[llength $untimed] endpoints timed in no mode, such as [lrange $untimed 0 4]"
  }
}

# SRAM placement
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend srams [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "SRAM [$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend failures "SRAM [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box yMin] % 48 || [$box xMin] % 1} {
    lappend failures "SRAM [$inst getName] is off the M4 track grid"
  }
}
if {[llength $srams] != 4} {
  lappend failures "[llength $srams] SRAMs, not four"
}
foreach first $srams {
  foreach second $srams {
    if {[lindex $first 0] >= [lindex $second 0]} continue
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend failures "SRAMs $name_a and $name_b overlap"
    }
  }
}

# supply
# Cells are not on their rows before legalization, so the grid is checked as
# at the floorplan, with the SRAMs, and every supply pin by its connection.
# The placement stage checks the legalized cells on the rails.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      break
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "flow check ($mode): [llength $failures] failures"
}
puts "flow check ($mode): passed"
