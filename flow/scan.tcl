# Scan: flop swap after the floorplan, stitching by location after the first
# global placement, and a buffer tree for scan_en

proc scan_block {} {
  return [ord::get_db_block]
}

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# The clock port behind a pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength [input_iterms $inst]] == 1} {
      set iterm [lindex [input_iterms $inst] 0]
    } else {
      return ""
    }
  }
  return ""
}

# The clock gate (or port) that drives a flop's clock, before the tree
proc clock_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [net_driver [$iterm getNet]] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "pin"} {
      return ""
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set iterm [lindex [input_iterms $source] 0]
  }
  return ""
}

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

# A synchronizer's first stage takes a reset port or a flop of the other
# clock domain straight into D, and drives one flop of its own domain alone.
proc is_first_stage {inst} {
  set domain [clock_root [$inst findITerm CLK]]
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set foreign 0
  for {set depth 0} {$depth < 4} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      set foreign [expr {$driver in $::env(RESET_PORTS)}]
      break
    }
    if {$kind ne "pin"} break
    set source [$driver getInst]
    if {[is_flop $source]} {
      set foreign [expr {[clock_root [$source findITerm CLK]] ne $domain}]
      break
    }
    set inputs [input_iterms $source]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  if {!$foreign} {
    return 0
  }
  # Follow the output through buffers and inverters to the second stage.
  set out [output_iterm $inst]
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads {}
    foreach iterm [[$out getNet] getITerms] {
      if {$iterm ne $out} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [[$out getNet] getBTerms]] != 0} {
      return 0
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[is_flop $next]} {
      return [expr {[[$load getMTerm] getName] eq "D" && [clock_root [$next findITerm CLK]] eq $domain}]
    }
    if {[llength [input_iterms $next]] != 1} {
      return 0
    }
    set out [output_iterm $next]
  }
  return 0
}

# flop swap
proc scan_swap {} {
  set block [scan_block]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} continue
    if {[is_first_stage $inst]} {
      lappend kept [$inst getName]
      continue
    }
    set master [scan_master SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
      error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  global_connect
  puts "scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept: $kept"
}

# Orders instances along a snake: strips of the given width, bottom to top
proc snake_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list $inst [expr {int($y / $band)}] $x]
  }
  set ordered {}
  set sorted [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  set current -1
  set row {}
  foreach item [concat $sorted [list {{} -2 0}]] {
    if {[lindex $item 1] != $current} {
      if {$current % 2} {
        set row [lreverse $row]
      }
      lappend ordered {*}$row
      set row {}
      set current [lindex $item 1]
    }
    lappend row [lindex $item 0]
  }
  return $ordered
}

proc port_net {name} {
  set block [scan_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes whatever drives an output port, with its inputs when left unloaded
proc free_output_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach input [input_iterms $inst] {
      if {[$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        set last [lindex [$input getITerms] 0]
        if {[$last isOutputSignal]} {
          odb::dbInst_destroy [$last getInst]
        }
      }
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
    }
  }
}

proc new_buffer {name master x y} {
  set block [scan_block]
  set inst [odb::dbInst_create $block [scan_master $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# stitching
proc scan_stitch {} {
  set block [scan_block]
  set dbu [$block getDbUnitsPerMicron]
  set domains [dict create clk {} ring_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "scan flop [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
  }

  # The clk flops are taken clock gate by clock gate, gates in the order of
  # their mean x, and cut into equal chains. Each gate's flops stay together
  # and in a snake, because a shift path from one gated branch to another
  # sees their skew and would need hold buffers.
  set band [expr {int(2 * 0.27 * $dbu)}]
  set groups {}
  set spares {}
  foreach inst [dict get $domains clk] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
      continue
    }
    dict lappend groups [clock_gate_of $inst] $inst
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 0]
    }
    lappend keyed [list $gate [expr {$sum / [llength $members]}]]
  }
  set clk_flops {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend clk_flops {*}[snake_order [dict get $groups [lindex $item 0]] $band]
  }
  # The spare flops stand in clusters across the core and share the ungated
  # clock. Chained as one group they made hops of up to 110 um, so each one
  # follows the functional flop nearest to it instead.
  foreach spare $spares {
    lassign [$spare getLocation] spare_x spare_y
    set nearest 0
    set nearest_distance ""
    set index 0
    foreach inst $clk_flops {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    set clk_flops [linsert $clk_flops [expr {$nearest + 1}] $spare]
  }

  set chains {}
  set count $::env(SCAN_CHAINS_CLK)
  set total [llength $clk_flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lrange $clk_flops $first $last]
  }
  lappend chains [snake_order [dict get $domains ring_clk] $band]
  puts "scan: [dict size $groups] clock gate groups in the clk domain"

  set scan_en [port_net scan_en]
  set core [$block getCoreArea]
  set chain 0
  foreach flops $chains {
    if {[llength $flops] == 0} {
      error "scan chain $chain is empty"
    }

    # Each scan input gets a buffer at its pin. Wired straight to the
    # chain's first flop, a port drove up to 100 um of wire, which the
    # timing model lumps into the pin, so a top read up to 7.6 ps more hold
    # than the layout has.
    set port [$block findBTerm scan_in\[$chain\]]
    lassign [$port getFirstPinLocation] found pin_x pin_y
    set master [scan_master BUFx2_ASAP7_75t_R]
    set buffer_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set buffer_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [new_buffer scan_in_buffer_$chain BUFx2_ASAP7_75t_R $buffer_x $buffer_y]
    [$buffer findITerm A] connect [port_net scan_in\[$chain\]]
    set previous [odb::dbNet_create $block scan_in_net_$chain]
    [$buffer findITerm Y] connect $previous
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_en
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_q_[$inst getId]]
        [$inst findITerm QN] connect $previous
      }
    }
    set out_net [port_net scan_out\[$chain\]]
    free_output_net $out_net
    lassign [[lindex $flops end] getLocation] x y
    set buffer [new_buffer scan_out_buffer_$chain BUFx2_ASAP7_75t_R $x $y]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    puts "scan chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    incr chain
  }
  global_connect
}

# scan_en tree
# Two levels of buffers, each driving one cluster of loads by location.
proc scan_enable_tree {} {
  set block [scan_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [port_net scan_en]
  set fanout $::env(SCAN_ENABLE_FANOUT)
  set loads [$root getITerms]
  set level 0
  while {[llength $loads] > $fanout} {
    set insts [lmap iterm $loads { $iterm getInst }]
    set ordered [snake_order $insts [expr {int(10 * $dbu)}]]
    set by_inst {}
    foreach iterm $loads {
      dict lappend by_inst [$iterm getInst] $iterm
    }
    set next {}
    set group 0
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set members [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set name scan_en_buffer_${level}_$group
      set buffer [new_buffer $name BUFx4_ASAP7_75t_R \
        [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      set net [odb::dbNet_create $block scan_en_net_${level}_$group]
      [$buffer findITerm Y] connect $net
      foreach inst [lsort -unique $members] {
        foreach iterm [dict get $by_inst $inst] {
          $iterm disconnect
          $iterm connect $net
        }
      }
      [$buffer findITerm A] connect $root
      lappend next [$buffer findITerm A]
      incr group
    }
    set loads $next
    incr level
  }
  global_connect
  puts "scan_en: $level levels of buffers, [llength $loads] loads on the port"
}
