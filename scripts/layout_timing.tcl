# Timing of the routed layout at one corner, shared by the hand-off SDC scripts

proc load_layout {corner def spef} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach vt $::env(VT_TAGS) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  read_def $def
  read_spef $spef
}

# The sign-off timer passes no clock edge through a clock gate whose test
# enable is held at 1, which leaves every register behind a gate untimed in
# scan shift and moves the mean clock arrival. We hold the gates' test enable
# pins at 0, so that each gate passes the clock under its enable as in the
# functional mode and every register is timed, as sign-off times them.
proc time_gated_registers {} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  if {$gates ne {}} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
  }
}

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

# Worst setup and hold slack through every port, and of the whole block
proc port_slack_lines {label corner} {
  set lines {}
  foreach port [get_ports *] {
    lappend lines [format "port_slack %s %s %s setup %s hold %s" $label $corner [get_full_name $port] \
      [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
  }
  lappend lines [format "port_slack_all %s %s setup %s hold %s" $label $corner \
    [slack_text [worst_slack -max]] [slack_text [worst_slack -min]]]
  return $lines
}
