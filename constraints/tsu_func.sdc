# Bamako-TSU functional mode (ps, fF)

# Clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan held off
# scan_en must be 0 in functional operation (Bamako-TSU interface, section Scan), so the scan
# muxes and the test enables of the clock gates are timed in their functional state only.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The vertex buffer SRAM has a typical view only, so it gets twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Ports
set link_in [get_ports {vtx_valid vtx_slot[*] vtx_data[*] prim_valid prim_data[*]}]
set link_out [get_ports {vtx_ready prim_ready}]
set rast_in [get_ports rast_ready]
set rast_out [get_ports {rast_valid rast_data[*]}]
set ring_in [get_ports {ring_in_* ring_node_id[*]}]
set ring_out [get_ports {ring_out_*}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_scan_in [get_ports {scan_in[8]}]
set ring_scan_out [get_ports {scan_out[8]}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Vertex and primitive links
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 $link_in
set_input_delay {*}$outside -min 0 $link_in
set_output_delay {*}$outside -max 450 $link_out
set_output_delay {*}$outside -min 0 $link_out

# Rasterizer link
set_input_delay {*}$outside -max 500 $rast_in
set_input_delay {*}$outside -min 0 $rast_in
set_output_delay {*}$outside -max 500 $rast_out
set_output_delay {*}$outside -min 0 $rast_out

# Core scan chains
# The chains carry no functional data, but their pins keep the budget of the vertex and
# primitive links, so that every port is timed, hold included. The shift budget of 2000 ps
# would not fit in the 800 ps cycle.
set_input_delay {*}$outside -max 450 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 450 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# Register ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 2000 $ring_in
set_input_delay {*}$outside -min 0 $ring_in
set_output_delay {*}$outside -max 2000 $ring_out
set_output_delay {*}$outside -min 0 $ring_out

# Ring scan chain
set_input_delay {*}$outside -max 2000 $ring_scan_in
set_input_delay {*}$outside -min 0 $ring_scan_in
set_output_delay {*}$outside -max 2000 $ring_scan_out
set_output_delay {*}$outside -min 0 $ring_scan_out

# Asynchronous resets
# Each reset only reaches the first stage of its own reset synchronizer. The bound keeps the
# assertion edge from arriving more than one core cycle late, and hold has no meaning here.
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay 800 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Configuration crossing
# The ring node and the core run a four-phase handshake. Each handshake signal enters the other
# domain through a two-flop synchronizer, and the committed set is copied into the active set
# only while the synchronized request holds it still. The bound of one core cycle keeps the
# skew between the copied bits well inside the handshake, and hold has no meaning between the
# two clocks.
set to_core [get_pins {configuration.request_sync.meta*/D configuration.cfg[*/D}]
set to_ring [get_pins {ring.ack_sync.meta*/D ring.reload_sync.meta*/D}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to $to_core
set_false_path -hold -from [get_clocks ring_clk] -to $to_core
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to $to_ring
set_false_path -hold -from [get_clocks clk] -to $to_ring
