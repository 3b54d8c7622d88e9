include = ["signoff/amadora_rob.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3
# clk_port is clk_core divided by two at the same PLL
related_clocks = [["clk_core", "clk_port"]]

[vars]
layout = "build/amadora_rob"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# TESTER BUDGETS
# In shift mode every data port is timed against scan_clk with 30% of its
# period each way.

[[timing.port]]
name = ["port_*", "trunk_*", "ring_*", "rst_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# SCAN AND TEST CLOCK MUXES

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, their lockup latches and the test clock muxes are put in by the layout flow; functional mode holds scan_en and test_mode low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# CLOCK-DOMAIN CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_port_n", "rst_trunk_n", "rst_ring_n"]
reason = "outside pins, asserted asynchronously and released through each domain's own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["trunk_link_up"]
reason = "an outside pin, a level"

[[crossing]]
scheme = "synchroniser"
from = ["g_trunk[*].u_member.u_rx_fifo.u_read_handshake.request", "g_trunk[*].u_member.u_rx_fifo.u_read_handshake.u_sync_request.stage2", "g_trunk[*].u_member.u_rx_fifo.u_write_handshake.request", "g_trunk[*].u_member.u_rx_fifo.u_write_handshake.u_sync_request.stage2", "g_trunk[*].u_member.u_tx_fifo.u_read_handshake.request", "g_trunk[*].u_member.u_tx_fifo.u_read_handshake.u_sync_request.stage2", "g_trunk[*].u_member.u_tx_fifo.u_write_handshake.request", "g_trunk[*].u_member.u_tx_fifo.u_write_handshake.u_sync_request.stage2"]
reason = "reset request and echo flags of the two-clock FIFOs, held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["g_trunk[*].u_member.u_tx_fifo.write_gray", "g_trunk[*].u_member.u_tx_fifo.read_gray", "g_trunk[*].u_member.u_rx_fifo.write_gray", "g_trunk[*].u_member.u_rx_fifo.read_gray"]
gated_by = ["g_trunk[*].u_member.u_tx_fifo.u_read_handshake.*", "g_trunk[*].u_member.u_tx_fifo.u_write_handshake.*", "g_trunk[*].u_member.u_rx_fifo.u_read_handshake.*", "g_trunk[*].u_member.u_rx_fifo.u_write_handshake.*"]
reason = "Gray-coded FIFO pointers, one bit changing at a time; the reset handshake clears the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_trunk[*].u_member.u_tx_fifo.side_store", "g_trunk[*].u_member.u_rx_fifo.side_store"]
reason = "FIFO sideband words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_context.ready"]
reason = "the end of the context sweep, a level that enables trunk_rx_ready"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acc_req", "u_registers.acc_ack", "u_registers.reset_request", "u_ring.reset_echo"]
reason = "four-phase request and acknowledge of the register ring, and the core's reset request and the node's echo of it, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.acc_addr", "u_ring.acc_write", "u_ring.acc_wdata", "u_registers.acc_rdata"]
reason = "ring access data, held stable while the synchronized request or acknowledge stands"
