# SRAM clock latency, the registers on both sides of the SRAMs, and the hold
# buffers on the SRAM inputs. Run with the static timing analyser. NETLIST,
# SPEF and CORNER (SS or FF) name the netlist, its parasitics and the corner.
# The check fails where a path through an SRAM keeps less slack than its
# typical-only view leaves out at that corner (the plan, SRAM clock branch):
# LEFT_OUT_READ_SETUP and LEFT_OUT_WRITE_HOLD at SS, LEFT_OUT_READ_HOLD at FF.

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
  return $mean
}

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# SRAM clock pins
set srams [get_cells -hierarchical * -filter "ref_name == fakeregfile_128x64"]
set sram_clocks {}
foreach sram $srams {
  foreach name {rclk wclk} {
    lappend sram_clocks [clock_arrival [get_full_name $sram]/$name]
  }
}
set sram_mean [summary "SRAM clock latency" $sram_clocks]

# Registers read from the SRAMs and registers that drive them
set read_paths {}
set read_holds {}
set read_clocks [dict create]
foreach sram $srams {
  set outputs [get_pins [get_full_name $sram]/rdata_out*]
  foreach path [find_timing_paths -from $outputs -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock==1"]
    dict set read_clocks [get_full_name $clock_pin] 1
    lappend read_paths [get_property $path slack]
  }
  foreach path [find_timing_paths -path_delay min -from $outputs -group_path_count 1000 -endpoint_path_count 1] {
    lappend read_holds [get_property $path slack]
  }
}
set write_clocks [dict create]
set hold_slacks {}
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && is_clock == 0"]
foreach pin $sram_inputs {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  foreach path $paths {
    set start [get_property $path startpoint]
    set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock==1"]
    if {[llength $clock_pin] == 1} {
      dict set write_clocks [get_full_name $clock_pin] 1
    }
    lappend hold_slacks [get_property $path slack]
  }
}
summary "read register clock latency" [lmap pin [dict keys $read_clocks] { clock_arrival $pin }]
summary "SRAM input register clock latency" [lmap pin [dict keys $write_clocks] { clock_arrival $pin }]
set read_setup [tcl::mathfunc::min {*}$read_paths]
set read_hold [tcl::mathfunc::min {*}$read_holds]
set write_hold [tcl::mathfunc::min {*}$hold_slacks]
puts [format "%s SRAM read paths: %d endpoints, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $corner [llength $read_paths] $read_setup $read_hold]
puts [format "%s SRAM inputs: %d timed pins, worst hold slack %.1f ps" $corner [llength $hold_slacks] $write_hold]

# Hold buffers on the SRAM inputs
# Every hold buffer in the logic cones that end at SRAM inputs, up to the
# registers that start them.
set buffers [dict create]
set seen [dict create]
set frontier $sram_inputs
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
set all_hold [get_cells hold*]
set all_area 0.0
foreach inst $all_hold {
  set all_area [expr {$all_area + [get_property [get_lib_cells */[get_property $inst ref_name]] area]}]
}
puts [format "%s hold buffers: %d in the SRAM input cones (%.1f um2), %d in all (%.1f um2)" $corner \
  [dict size $buffers] $area [llength $all_hold] $all_area]
# Slack against what the typical-only view leaves out
set failed 0
if {$corner eq "SS"} {
  set checks [list "read setup" $read_setup $::env(LEFT_OUT_READ_SETUP) "write hold" $write_hold $::env(LEFT_OUT_WRITE_HOLD)]
} else {
  set checks [list "read hold" $read_hold $::env(LEFT_OUT_READ_HOLD)]
}
foreach {label slack needed} $checks {
  if {$slack < $needed} {
    puts [format "sram_clocks FAIL: %s slack %.1f ps at %s is below the %.1f ps that the SRAM view leaves out" $label $slack $corner $needed]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "sram_clocks PASS"
