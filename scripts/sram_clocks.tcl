# SRAM read and write clock latency against their windows, the registers on
# both sides of the SRAMs, and the hold buffers on the SRAM inputs. Run with
# the static timing analyser. NETLIST, SPEF and CORNER (SS or FF) name the
# netlist, its parasitics and the corner. The check fails where a clock pin
# leaves its window (READ_WINDOW, low and high, and WRITE_MAX, in ps at that
# corner), where a path through an SRAM keeps less slack than its
# typical-only view leaves out (the plan, SRAM clock branch), or where a hold
# buffer stands on an SRAM input.

set corner $::env(CORNER)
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
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/tsu_func.sdc
set_propagated_clock [all_clocks]

set failed 0
proc fail {message} {
  puts "sram_clocks FAIL: $message"
  set ::failed 1
}

proc summary {label values} {
  if {![llength $values]} {
    puts "sram_clocks FAIL: no $label"
    exit 1
  }
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  puts [format "%s %s: %d pins, min %.1f ps, mean %.1f ps, max %.1f ps" $::corner $label $count $low $mean $high]
  return [list $low $high]
}

proc clock_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq "" || $arrival == 1e30 || $arrival == -1e30} {
    puts "sram_clocks FAIL: no clock arrives at $pin"
    exit 1
  }
  return $arrival
}

proc worst_hold {pins} {
  set slacks {}
  foreach pin $pins {
    foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
      lappend slacks [get_property $path slack]
    }
  }
  return $slacks
}

# SRAM clock pins
set srams [get_cells -hierarchical * -filter "ref_name == fakeregfile_128x64"]
if {[llength $srams] != 4} {
  puts "sram_clocks FAIL: [llength $srams] SRAMs found, expected 4"
  exit 1
}
set read_clocks {}
set write_clocks {}
foreach sram $srams {
  set name [get_full_name $sram]
  set read [clock_arrival $name/rclk]
  set write [clock_arrival $name/wclk]
  lappend read_clocks $read
  lappend write_clocks $write
  puts [format "%s %s: read clock %.1f ps, write clock %.1f ps" $corner $name $read $write]
}
lassign [summary "SRAM read clock latency" $read_clocks] read_low read_high
lassign [summary "SRAM write clock latency" $write_clocks] write_low write_high
lassign $::env(READ_WINDOW) window_low window_high
if {$read_low < $window_low || $read_high > $window_high} {
  fail [format "read clock latency %.1f to %.1f ps at %s is outside its window of %.0f to %.0f ps" \
    $read_low $read_high $corner $window_low $window_high]
}
if {$write_high > $::env(WRITE_MAX)} {
  fail [format "write clock latency up to %.1f ps at %s is above its bound of %.0f ps" $write_high $corner $::env(WRITE_MAX)]
}

# Registers read from the SRAMs
set read_setups {}
set read_holds {}
set read_registers [dict create]
foreach sram $srams {
  set outputs [get_pins [get_full_name $sram]/rdata_out*]
  foreach path [find_timing_paths -from $outputs -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock==1"]
    dict set read_registers [get_full_name $clock_pin] 1
    lappend read_setups [get_property $path slack]
  }
  foreach path [find_timing_paths -path_delay min -from $outputs -group_path_count 1000 -endpoint_path_count 1] {
    lappend read_holds [get_property $path slack]
  }
}
summary "read register clock latency" [lmap pin [dict keys $read_registers] { clock_arrival $pin }]

# Registers that drive the SRAM inputs, by port
set read_inputs [get_pins -of_objects $srams -filter "direction == input && is_clock == 0 && (name =~ raddr_in* || name =~ ren_in)"]
set write_inputs [get_pins -of_objects $srams -filter "direction == input && is_clock == 0 && (name =~ waddr_in* || name =~ wdata_in* || name =~ wen_in || name =~ wmask_in*)"]
set all_inputs [get_pins -of_objects $srams -filter "direction == input && is_clock == 0"]
if {[llength $read_inputs] + [llength $write_inputs] != [llength $all_inputs]} {
  puts "sram_clocks FAIL: [llength $all_inputs] SRAM inputs, of which [llength $read_inputs] read and [llength $write_inputs] write pins"
  exit 1
}
set input_registers [dict create]
foreach pin $all_inputs {
  foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects [get_property $path startpoint]] -filter "is_clock==1"]
    if {[llength $clock_pin] == 1} {
      dict set input_registers [get_full_name $clock_pin] 1
    }
  }
}
summary "SRAM input register clock latency" [lmap pin [dict keys $input_registers] { clock_arrival $pin }]
set read_input_holds [worst_hold $read_inputs]
set write_input_holds [worst_hold $write_inputs]
foreach {label values} [list "read data setup" $read_setups "read data hold" $read_holds \
                          "read input hold" $read_input_holds "write input hold" $write_input_holds] {
  if {![llength $values]} {
    puts "sram_clocks FAIL: no timed path for $label"
    exit 1
  }
}
set read_setup [tcl::mathfunc::min {*}$read_setups]
set read_hold [tcl::mathfunc::min {*}$read_holds]
set read_input_hold [tcl::mathfunc::min {*}$read_input_holds]
set write_input_hold [tcl::mathfunc::min {*}$write_input_holds]
puts [format "%s SRAM read data: %d endpoints, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $corner [llength $read_setups] $read_setup $read_hold]
puts [format "%s SRAM read inputs: %d timed pins, worst hold slack %.1f ps" $corner [llength $read_input_holds] $read_input_hold]
puts [format "%s SRAM write inputs: %d timed pins, worst hold slack %.1f ps" $corner [llength $write_input_holds] $write_input_hold]

# Hold buffers on the SRAM inputs
# Every hold buffer in the logic cones that end at SRAM inputs, up to the
# registers that start them.
set buffers [dict create]
set seen [dict create]
set frontier $all_inputs
while {[llength $frontier]} {
  set pin [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[llength [get_pins -quiet -of_objects $inst -filter "is_clock == 1"]]} continue
    if {[string match hold* $name]} {
      dict set buffers $name [get_property $inst ref_name]
    }
    lappend frontier {*}[get_pins -of_objects $inst -filter "direction == input"]
  }
}
set area 0.0
foreach master [dict values $buffers] {
  set area [expr {$area + [get_property [get_lib_cells */$master] area]}]
}
set all_hold [get_cells -quiet hold*]
set all_area 0.0
foreach inst $all_hold {
  set all_area [expr {$all_area + [get_property [get_lib_cells */[get_property $inst ref_name]] area]}]
}
puts [format "%s hold buffers: %d in the SRAM input cones (%.1f um2), %d in all (%.1f um2)" $corner \
  [dict size $buffers] $area [llength $all_hold] $all_area]
if {[dict size $buffers]} {
  fail "[dict size $buffers] hold buffers stand in the SRAM input cones: [lrange [dict keys $buffers] 0 4]"
}

# Slack against what the typical-only view leaves out
if {$corner eq "SS"} {
  set checks [list "read setup" $read_setup $::env(LEFT_OUT_READ_SETUP) "read hold" $read_hold 0]
} else {
  set checks [list "read hold" $read_hold $::env(LEFT_OUT_READ_HOLD)]
}
lappend checks "read input hold" $read_input_hold $::env(LEFT_OUT_INPUT_HOLD) \
  "write input hold" $write_input_hold $::env(LEFT_OUT_INPUT_HOLD)
foreach {label slack needed} $checks {
  if {$slack < $needed} {
    fail [format "%s slack %.1f ps at %s is below the %.1f ps that the SRAM view leaves out" $label $slack $corner $needed]
  }
}
if {$failed} {
  exit 1
}
puts "sram_clocks PASS"
