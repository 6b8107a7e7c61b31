# Kit, netlist or saved stage, and constraints for every stage

set design $::env(DESIGN_NAME)
set build $::env(BUILD_DIR)

# kit views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# The slow corner drives setup repair and the fast one hold repair. The SRAM
# has a typical view only, which both corners take.
define_corners slow fast
proc kit_library {group vt corner} {
  set found [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
  return [lindex $found 0]
}
foreach vt $::env(VT_TAGS) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty -corner slow [kit_library $group $vt SS]
    read_liberty -corner fast [kit_library $group $vt FF]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

proc stage_db {name} {
  return [file join $::build $name.odb]
}

proc save_stage {name} {
  write_db [stage_db $name]
  write_def [file join $::build $name.def]
  write_verilog [file join $::build $name.v]
  puts "saved $name"
}

# design
if {[info exists ::env(FROM_STAGE)] && $::env(FROM_STAGE) ne ""} {
  read_db [stage_db $::env(FROM_STAGE)]
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}

# constraints
# Stages from the clock tree on time the built tree, and the SDC then sets
# its port budgets from the mean clock arrival.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built [regexp {^[4-6]_} $::env(FROM_STAGE)]
}
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  # The functional SDC holds scan_en at 0. We free it in the flow so that the
  # shift paths (scan out to scan in) get hold repair too. The flow checks
  # read the constraints as written.
  if {![info exists ::constraints_as_written]} {
    unset_case_analysis [get_ports scan_en]
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
read_constraints

# held cells
# The spares and their tie nets are held against every resize, buffer and
# removal, and so are the scan input buffers, which must stay at their pins.
# The spare flops are let go only while the chains are stitched and while
# the clock tree is built, since the stitching rewires them and the tree
# builder stops on a dont_touch sink.
proc hold_cells {} {
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ""}]
  set free_flops [expr {$stage eq "3_1_gplace" || ($stage eq "4_cts" && !$::clock_tree_built)}]
  set cells {}
  set free {}
  set nets {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && ![string match scan_in_buffer_* [$inst getName]]} continue
    if {$free_flops && [string match SDF* [[$inst getMaster] getName]]} {
      lappend free [$inst getName]
    } else {
      lappend cells [$inst getName]
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  if {[llength $free]} {
    unset_dont_touch [get_cells $free]
  }
  if {[llength $cells]} {
    set_dont_touch [get_cells $cells]
  }
  if {[llength $nets]} {
    set_dont_touch [get_nets $nets]
  }
}
hold_cells
source $::env(SET_RC_TCL)
# The kit gives the M8 and M9 supply straps no resistance, which stops the
# supply analysis; these are the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE_CELLS)
