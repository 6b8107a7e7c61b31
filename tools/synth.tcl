# Bamako-TSU synthesis, run from the project root (see tools/README.rst)

array set option {
  -design design.json
  -sdc constraints/tsu_func.sdc
  -out build/tsu/synth/tsu.v
  -stages ""
  -threads 8
}
if {[llength $argv] % 2} {
  error "synth.tcl: options come in pairs: $argv"
}
foreach {key value} $argv {
  if {![info exists option($key)]} {
    error "synth.tcl: unknown option $key"
  }
  set option($key) $value
}
set out_dir [file dirname $option(-out)]
if {$option(-stages) eq ""} {
  set option(-stages) $out_dir/stages
}
file mkdir $out_dir

# RTL list and top from the design description
set handle [open $option(-design)]
set text [read $handle]
close $handle
# The part's defines, the output queue depth among them, set the RTL's defaults.
set defines {}
if {[regexp {"defines"\s*:\s*\{([^\{\}]*)\}} $text -> define_text]} {
  foreach {-> name value} [regexp -all -inline {"([A-Za-z_][A-Za-z0-9_]*)"\s*:\s*"([^"]*)"} $define_text] {
    dict set defines $name $value
  }
}
if {![dict exists $defines TSU_OUT_QUEUE_DEPTH]} {
  error "synth.tcl: $option(-design) defines no TSU_OUT_QUEUE_DEPTH"
}
# Inner objects (the bench among them) go first, so that only the top level's files remain.
regsub -all {"[^"]+"\s*:\s*\{[^\{\}]*\}} $text {} text
if {![regexp {"top"\s*:\s*"([^"]+)"} $text -> top]} {
  error "synth.tcl: no top in $option(-design)"
}
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list_text]} {
  error "synth.tcl: no file list in $option(-design)"
}
set sources [regexp -all -inline {[^"\s,]+\.s?v} $list_text]
foreach source $sources {
  if {![file exists $source]} {
    error "synth.tcl: missing source $source"
  }
}

# Libraries
# ASAP7 slow corner, every Vt. The first file sets ps and fF, the SRAM view (ns, pF) comes last.
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach kind {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Cells barred
# Every flop must have a scan twin (DFFHQN to SDFH), since scan is swapped in after the floorplan.
# The rest are the platform's own bars, latches, asynchronous set and reset, and clock gates that
# only the RTL instantiates.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
  SDF* ICG*
}
set_thread_count $option(-threads)

# Design
set define_flags {}
dict for {name value} $defines {
  lappend define_flags -define $name=$value
}
read_rtl -top $top {*}$define_flags $sources

# Registers keep their names and polarity
# Registers that are constant or equal from reset on are kept too, so that every register of the
# RTL has its own flop for the register-by-register checks after layout.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $option(-sdc)

# Instantiated clock gates stay, also where the enable turns out constant
set clock_gates [get_cells -hierarchical * -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Build
synthesize -stages $option(-stages)

# Reports
set report_dir $out_dir/reports
file mkdir $report_dir
report_results > $report_dir/results.txt
report_cell_usage -flat > $report_dir/cell_usage.txt
report_design_area > $report_dir/area.txt
report_checks -path_count 20 > $report_dir/checks.txt
report_wns > $report_dir/wns.txt
report_tns > $report_dir/tns.txt
report_results

# Netlist, with a copy of the sources it was built from
write_netlist $option(-out)
file delete -force $out_dir/sources
foreach source $sources {
  file mkdir [file dirname $out_dir/sources/$source]
  file copy $source $out_dir/sources/$source
}
set handle [open $out_dir/sources/depth.txt w]
puts $handle [dict get $defines TSU_OUT_QUEUE_DEPTH]
close $handle
