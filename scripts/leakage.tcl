# Leakage of a Bamako-TSU netlist at the typical corner (TT, 0.7 V, 25 C)
# Run with the static timing analyser: NETLIST names the Verilog netlist.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]]
    read_liberty [lindex $found 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_verilog $::env(NETLIST)
link_design tsu

# Leakage does not depend on activity; the clocks only give report_power a mode.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_power_activity -global -activity 0.0

report_power
