# Outline, SRAM columns, rows, taps, pins, supply grid and scan flops

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

# size from the netlist
set cell_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr sram_count
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {$sram_count != 4} {
  error "expected four SRAM macros, found $sram_count"
}

if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set routed_area [expr {$cell_area * (1.0 + $::env(CELL_GROWTH))}]
  set core_area [expr {($routed_area + $::env(SRAM_AREA)) / $::env(TARGET_UTILIZATION)}]
  set core_width [expr {sqrt($core_area / $::env(ASPECT_RATIO))}]
  set core_height [expr {$core_width * $::env(ASPECT_RATIO)}]
}
set core_width [snap $core_width $site_width]
set core_height [snap $core_height $row_height]
set margin [snap $::env(DIE_MARGIN) $row_height]
puts [format "synthesized cell area %.1f um2, core %.3f x %.3f um" $cell_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAM columns
# Copy A stands flush with the west core edge with its pins facing east, and
# copy B is its mirror image across the input channel, so that matching bits
# of both copies face each other.
proc sram_role {name} {
  set lower [string tolower $name]
  if {![regexp {copy_?([ab])(?:[^a-z0-9]|_|$)} $lower -> copy]} {
    if {![regexp {(?:^|[^a-z0-9])([ab])(?:[^a-z0-9]|$)} $lower -> copy]} {
      error "cannot tell the buffer copy of SRAM $name"
    }
  }
  if {[regexp {(?:^|[^a-z])(lo|low)(?:[^a-z]|$)} $lower]} {
    set half low
  } elseif {[regexp {(?:^|[^a-z])(hi|high)(?:[^a-z]|$)} $lower]} {
    set half high
  } else {
    error "cannot tell the low or high half of SRAM $name"
  }
  return [list $copy $half]
}

set sram_width 8.36
set sram_height 33.6
set halo $::env(MACRO_HALO)
set core_llx $margin
set core_lly $margin
# The SRAM pins are on M4, whose tracks run every 0.048 um, so each SRAM
# stands on a multiple of that; the bottom one also on a row boundary.
set m4_pitch 0.048
set stack_height [expr {2 * $sram_height + 2 * $halo}]
set stack_bottom [snap [expr {$core_lly + ($core_height - $stack_height) / 2}] [expr {8 * $row_height}]]
set column_x(a) $core_llx
set column_x(b) [expr {$core_llx + $sram_width + $::env(MACRO_CHANNEL)}]
set orient(a) MY
set orient(b) R0
set level(low) $stack_bottom
set level(high) [expr {ceil(($stack_bottom + $sram_height + 2 * $halo) / $m4_pitch) * $m4_pitch}]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} continue
  lassign [sram_role [$inst getName]] copy half
  if {[dict exists $placed $copy$half]} {
    error "two SRAMs for copy $copy $half: [dict get $placed $copy$half] and [$inst getName]"
  }
  dict set placed $copy$half [$inst getName]
  place_macro -macro_name [$inst getName] -location [list $column_x($copy) $level($half)] \
    -orientation $orient($copy) -exact
  $inst setPlacementStatus FIRM
  puts "SRAM copy $copy $half: [$inst getName] at $column_x($copy) $level($half) $orient($copy)"
}

# rows and taps
# tapcell cuts the rows around the macros again, with a 2 um halo of its own
# unless told otherwise. That left the channel rails ending 2 um short of the
# SRAMs, beyond the last M5 strap, and the SRAM clock buffers on those
# one-sided rail ends carried the worst supply drop.
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# pins
# The vertex and primitive pins sit on M6 above copy A, so that each input
# runs straight east over the SRAM into the channel. Six M6 tracks apart is
# the closest step that the pin placer keeps without pushing pins along.
set link_pins {}
foreach pattern {vtx_valid vtx_ready vtx_slot* vtx_data* prim_valid prim_ready prim_data*} {
  lappend link_pins {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}
set link_pitch [expr {6 * 0.064}]
set link_span [expr {[llength $link_pins] * $link_pitch}]
set link_y [expr {$stack_bottom + ($stack_height - $link_span) / 2}]
foreach pin $link_pins {
  place_pin -pin_name $pin -layer M6 -location [list 0 $link_y] -force_to_die_boundary
  set link_y [expr {$link_y + $link_pitch}]
}

set die_width [expr {$core_width + 2 * $margin}]

# The rasterizer data pins are spread over the whole east edge in bit order,
# alternating between M4 and M6 so that neighbours on one layer stand two
# steps apart. rast_valid and rast_ready take the two places in the middle,
# where they are nearest to every clock gate of the output register along
# the edge. At the north end, the wire from rast_ready to the gate enables
# took most of a path that has only 270 ps at 0.8 ns.
set rast_data [lsort -dictionary [lmap port [get_ports {rast_data[*]}] { get_full_name $port }]]
set rast_control [lmap port [get_ports {rast_valid rast_ready}] { get_full_name $port }]
set middle [expr {[llength $rast_data] / 2}]
set rast_pins [concat [lrange $rast_data 0 [expr {$middle - 1}]] [lsort $rast_control] [lrange $rast_data $middle end]]
set rast_pitch [expr {$core_height / [llength $rast_pins]}]
set rast_y [expr {$margin + $rast_pitch / 2}]
set layer_index 0
foreach pin $rast_pins {
  place_pin -pin_name $pin -layer [lindex {M4 M6} $layer_index] -location [list $die_width $rast_y] \
    -force_to_die_boundary
  set rast_y [expr {$rast_y + $rast_pitch}]
  set layer_index [expr {1 - $layer_index}]
}

# The ring pins (north) and the clock, reset and scan pins (south) keep the
# places that the pin placer gave them in release 2.0, from FROZEN_PINS
# (generated by scripts/frozen_pins.py from release 2.0's floorplan). Left to
# the placer, they follow the netlist: release 2.1's netlist moved 108 of
# them, clk by 0.48 um and ring_clk by 9 um. Then every signal pin, those
# placed above included, must stand as in the file.
proc frozen_pins {path} {
  set pins [dict create]
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 6} {
      error "frozen pins: unread line in $path: $line"
    }
    dict set pins [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  return $pins
}
set frozen [frozen_pins $::env(FROZEN_PINS)]
foreach port [concat [get_ports {ring_*}] [get_ports {clk rst_n scan_*}]] {
  set name [get_full_name $port]
  if {![dict exists $frozen $name]} {
    error "frozen pins: $name is not in $::env(FROZEN_PINS)"
  }
  lassign [dict get $frozen $name] layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
    -force_to_die_boundary
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} continue
  incr signal_pins
  set name [$bterm getName]
  if {![dict exists $frozen $name]} {
    error "frozen pins: $name is not in $::env(FROZEN_PINS)"
  }
  lassign [dict get $frozen $name] layer x y width height
  set pins [$bterm getBPins]
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $pins] != 1 || [llength $boxes] != 1} {
    error "frozen pins: $name has [llength $pins] pins and [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set got [list [[$box getTechLayer] getName] [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
  set same [expr {[lindex $got 0] eq $layer}]
  foreach a [lrange $got 1 end] b [list $x $y $width $height] {
    if {abs($a - $b) >= 0.0005} {
      set same 0
    }
  }
  if {!$same} {
    error "frozen pins: $name stands at $got, frozen at [dict get $frozen $name]"
  }
}
if {$signal_pins != [dict size $frozen]} {
  error "frozen pins: $signal_pins signal pins, $::env(FROZEN_PINS) lists [dict size $frozen]"
}
puts "frozen pins: $signal_pins signal pins as in $::env(FROZEN_PINS)"

# supply grid
source [file join [file dirname [info script]] pdn.tcl]

# scan flops
scan_swap

# output register along the east edge
# The flops that drive the rasterizer data pins are held in a strip at the
# east edge, one box for each of their clock gates, as high as the span of
# the pins that the gate's flops drive, and the gate joins its box. Left
# free, the timed placer drew some flops of a gate 60 um west, so that the
# gate's clock had to reach 80 um. The boxes come after the scan swap,
# which makes the flops anew.
set gate_flops {}
set gate_span {}
foreach pin [get_fanin -to [get_ports {rast_data[*]}] -startpoints_only] {
  if {![get_property $pin is_register_clock]} continue
  set flop [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set gate ""
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "output flop [$flop getName] has no clock gate of its own"
  }
  dict lappend gate_flops [$gate getName] $flop
  foreach port [get_fanout -from [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] -endpoints_only] {
    if {![string match rast_data* [get_full_name $port]]} continue
    lassign [[$block findBTerm [get_full_name $port]] getFirstPinLocation] found pin_x pin_y
    if {![dict exists $gate_span [$gate getName]]} {
      dict set gate_span [$gate getName] [list $pin_y $pin_y]
    }
    lassign [dict get $gate_span [$gate getName]] low high
    dict set gate_span [$gate getName] [list [expr {min($low, $pin_y)}] [expr {max($high, $pin_y)}]]
  }
}
# Each box reaches half a pin pitch beyond its outer pins and ends on a row
# boundary, so that neighbouring boxes meet on one row edge. With a whole
# pitch they overlapped by a row, and a flop legalized into the overlap was
# outside its own group's box in sign-off's placement check.
set core_box [$block getCoreArea]
set site_step [expr {round($site_width * $dbu)}]
set strip_west [expr {[$core_box xMax] - round($::env(OUTPUT_STRIP_WIDTH) * $dbu)}]
set strip_west [expr {[$core_box xMin] + (($strip_west - [$core_box xMin]) / $site_step) * $site_step}]
set row_step [expr {round($row_height * $dbu)}]
proc row_edge {y} {
  set bottom [$::core_box yMin]
  return [expr {$bottom + round(($y - $bottom) / double($::row_step)) * $::row_step}]
}
set gate_index 0
dict for {gate flops} $gate_flops {
  lassign [dict get $gate_span $gate] low high
  set region [odb::dbRegion_create $block output_strip_$gate_index]
  odb::dbBox_create $region $strip_west [row_edge [expr {max($low - $rast_pitch * $dbu / 2, [$core_box yMin])}]] \
    [$core_box xMax] [row_edge [expr {min($high + $rast_pitch * $dbu / 2, [$core_box yMax])}]]
  set group [odb::dbGroup_create $region output_strip_$gate_index]
  $group addInst [$block findInst $gate]
  foreach flop $flops {
    $group addInst $flop
  }
  puts [format "output strip %d: gate %s and %d flops, y %.3f to %.3f" $gate_index $gate [llength $flops] \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
  incr gate_index
}

save_stage 2_floorplan
