# Clock insertion delay and skew at the port registers of Bamako-TSU
# Run with the static timing analyser. NETLIST, SPEF and CORNER (SS or FF)
# name the final netlist, its extracted parasitics and the corner.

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

# A clock gate's enable is not a port register: its clock pin sits higher
# in the tree by design.
proc clock_pin {pin} {
  set inst [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $inst ref_name]]} {
    return {}
  }
  return [get_pins -of_objects $inst -filter "is_clock==1"]
}

# port registers by clock
# An input's registers are the endpoints of its paths, an output's the
# startpoints; only paths with a clocked end count.
# Path objects go stale once other timing queries run, so the clock pins
# are gathered first and their arrivals read afterwards.
set sinks [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en)$} $name]} continue
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -group_path_count 64 -endpoint_path_count 1]
    set side endpoint
  } else {
    set paths [find_timing_paths -to $port -group_path_count 64 -endpoint_path_count 1]
    set side startpoint
  }
  foreach path $paths {
    set pin [get_property $path $side]
    set clock_name [get_name [get_property $path endpoint_clock]]
    set clock_pins [clock_pin $pin]
    if {[llength $clock_pins] != 1} continue
    dict set sinks $clock_name [get_full_name $clock_pins] 1
  }
}

set arrivals [dict create]
dict for {clock pins} $sinks {
  foreach pin [dict keys $pins] {
    dict set arrivals $clock $pin [get_property [get_pins $pin] arrival_max_rise]
  }
}

foreach clock {clk ring_clk} {
  if {![dict exists $arrivals $clock]} {
    puts "port_clocks FAIL: no port register found on $clock"
    exit 1
  }
  set values [dict values [dict get $arrivals $clock]]
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  puts [format "%s %s: %d port registers, insertion delay min %.1f ps, mean %.1f ps, max %.1f ps, skew %.1f ps" \
    $corner $clock $count $low $mean $high [expr {$high - $low}]]
}
puts "port_clocks PASS"
