# Bamako-TSU sign-off settings shared by the release and its ECOs

[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Clock gating bench
[[extra_bench]]
top = "tsu_gate_tb"
files = ["tb/tsu_gate_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Reload window after a core reset
[[extra_bench]]
top = "reload_window_tb"
files = ["tb/reload_window_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["ring.cfg_req"]
reason = "commit and reload request of the four-phase handshake, a level held until the core's acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["configuration.cfg_ack", "configuration.reload_req"]
reason = "acknowledge and reload request from the core, each a level held until the ring node answers it"

[[crossing]]
scheme = "qualified"
from = ["ring.committed"]
reason = "the committed set stands still while the handshake request is high, and the active set's clock gate opens only on the copy edge, which follows from the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins (Bamako-TSU interface, section Clocks and resets), each taken through the two-flop reset synchronizer of its own domain"

# Scan added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and the nine chains are stitched in the layout, and scan_en is 0 in functional operation"

# Port budgets that the specification leaves to the implementation: drivers
# of the clock and reset pins, the functional ports in shift (they keep their
# functional budgets), and the scan ports in the functional mode, where a
# stitched chain's ends are timed on the core clock.
[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["vtx_*", "prim_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rast_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_node_id"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
