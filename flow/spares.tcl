# Spare cells: clusters on a grid over the logic, placed before global placement

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]

# SRAM columns
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    lappend srams [$inst getBBox]
  }
}
if {[llength $srams] != 4} {
  error "expected four SRAMs, found [llength $srams]"
}
set west_edges [lsort -integer -unique [lmap box $srams { $box xMin }]]
if {[llength $west_edges] != 2} {
  error "expected two SRAM columns, found [llength $west_edges]"
}
set copy_a_east [tcl::mathfunc::max {*}[lmap box $srams { expr {[$box xMin] == [lindex $west_edges 0] ? [$box xMax] : 0} }]]
set copy_b_west [lindex $west_edges 1]
set copy_b_east [tcl::mathfunc::max {*}[lmap box $srams { $box xMax }]]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# grid
# One column stands in the input channel between the copies, the others
# share the logic east of copy B evenly. The rows share the core height.
set columns [list [expr {($copy_a_east + $copy_b_west) / 2}]]
set east_low [expr {$copy_b_east + $halo}]
set east_width [expr {[$core xMax] - $east_low}]
set east_count $::env(SPARE_EAST_COLUMNS)
for {set index 0} {$index < $east_count} {incr index} {
  lappend columns [expr {$east_low + (2 * $index + 1) * $east_width / (2 * $east_count)}]
}
set grid_rows {}
set row_count $::env(SPARE_GRID_ROWS)
for {set index 0} {$index < $row_count} {incr index} {
  lappend grid_rows [expr {[$core yMin] + (2 * $index + 1) * [$core dy] / (2 * $row_count)}]
}

# cluster contents, widest cells first
set cluster {}
foreach item $::env(SPARE_CLUSTER) {
  lassign [split $item :] master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster [list $master $index]
  }
}
set cluster [lsort -integer -decreasing -command {apply {{a b} {
  expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}
}}} $cluster]
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
set cluster_rows $::env(SPARE_CLUSTER_ROWS)

# Each cell goes to the cluster row with the least width so far, and each
# row has its own low tie, so that no tie net leaves its row.
set widths [lrepeat $cluster_rows [$tie_low getWidth]]
set row_cells [lrepeat $cluster_rows {}]
foreach item $cluster {
  set shortest 0
  for {set row 1} {$row < $cluster_rows} {incr row} {
    if {[lindex $widths $row] < [lindex $widths $shortest]} {
      set shortest $row
    }
  }
  lset widths $shortest [expr {[lindex $widths $shortest] + [[lindex $item 0] getWidth]}]
  lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $item]]
}
set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
lset row_cells $shortest [concat [lindex $row_cells $shortest] [list [list $tie_high 0]]]
lset widths $shortest [expr {[lindex $widths $shortest] + [$tie_high getWidth]}]
set cluster_width [tcl::mathfunc::max {*}$widths]

# Sites taken by taps and end caps, by row
set taken [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "FIRM"} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] $row
}

# Place a cell at the first free site from x on, within one row.
proc place_in_row {inst row x} {
  set box [$row getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin] + $::site_width - 1) / $::site_width) * $::site_width}]
  set moved 1
  while {$moved} {
    set moved 0
    if {[dict exists $::taken [$box yMin]]} {
      foreach span [dict get $::taken [$box yMin]] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {[$box xMin] + (($high - [$box xMin] + $::site_width - 1) / $::site_width) * $::site_width}]
          set moved 1
        }
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    error "no room for [$inst getName] in the row at [expr {[$box yMin] / double($::dbu)}] um"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  dict lappend ::taken [$box yMin] [list $x [expr {$x + $width}]]
  return [expr {$x + $width}]
}

proc row_through {y x} {
  if {![dict exists $::rows_at $y]} {
    return ""
  }
  foreach row [dict get $::rows_at $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return ""
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# clusters
# Every input is tied low except the flops' clock, which takes the ungated
# core clock so that a flop used later is on the balanced tree. The scan
# pins are left to the chain stitching after global placement.
set clock_net [[$block findBTerm clk] getNet]
set flop_pins {CLK SI SE}
set cell_count 0
set area 0
set column_index 0
foreach centre_x $columns {
  set row_index 0
  foreach centre_y $grid_rows {
    set name spare_c${column_index}${row_index}
    set first_y [expr {[$core yMin] + (($centre_y - [$core yMin]) / $row_height - $cluster_rows / 2) * $row_height}]
    set start_x [expr {$centre_x - $cluster_width / 2}]
    set serial [dict create]
    for {set row 0} {$row < $cluster_rows} {incr row} {
      set y [expr {$first_y + $row * $row_height}]
      set site_row [row_through $y $start_x]
      if {$site_row eq ""} {
        error "cluster $name: no row at [expr {$y / double($dbu)}] um through x [expr {$start_x / double($dbu)}] um"
      }
      set low_net [odb::dbNet_create $block ${name}_low$row]
      set tie [odb::dbInst_create $block $tie_low ${name}_tie_low$row]
      set x [place_in_row $tie $site_row $start_x]
      [$tie findITerm L] connect $low_net
      incr cell_count
      foreach item [lindex $row_cells $row] {
        set master [lindex $item 0]
        if {$master eq $tie_high} {
          set inst [odb::dbInst_create $block $tie_high ${name}_tie_high]
          set high_net [odb::dbNet_create $block ${name}_high]
          [$inst findITerm H] connect $high_net
        } else {
          regexp {^([A-Z]+[0-9]*)x} [$master getName] -> kind
          set kind [string tolower $kind]
          set index [expr {[dict exists $serial $kind] ? [dict get $serial $kind] : 0}]
          dict set serial $kind [expr {$index + 1}]
          set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
          foreach iterm [input_pins $inst] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} {
              $iterm connect $clock_net
            } elseif {$pin ni $flop_pins || ![string match SDF* [$master getName]]} {
              $iterm connect $low_net
            }
          }
        }
        set x [place_in_row $inst $site_row $x]
        incr cell_count
      }
    }
    incr row_index
  }
  incr column_index
}

# Nothing may resize, buffer or remove a spare or its ties. The flops get
# the same once the clock tree is built (setup.tcl), since the tree builder
# stops on a dont_touch sink.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
}
hold_cells
global_connect
puts [format "spares: %d clusters of %d cells, %d cells, %.2f um2, cluster %.3f um wide" \
  [expr {[llength $columns] * [llength $grid_rows]}] [expr {$cell_count / ([llength $columns] * [llength $grid_rows])}] \
  $cell_count $area [expr {$cluster_width / double($dbu)}]]
foreach centre_x $columns {
  foreach centre_y $grid_rows {
    puts [format "spare cluster centre %.3f %.3f" [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
  }
}

save_stage 2_1_spares
