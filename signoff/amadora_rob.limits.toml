# Amadora-ROB sign-off limits, from the specification's targets.
kind = "block"
kit = "asap7"
cells = 152000                 # ceiling: twice the planned 76,000 placed cells

[limits]
ir_drop_pct = 2.0              # static drop on each rail

[routing]
top_layer = "M7"               # M8 and M9 carry only power

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x34 = 1.0, fakeram7_256x32 = 1.0, fakeregfile_64x64 = 1.0 }

[timing]
max_delay_ns = 0.8             # crossings and asynchronous inputs: at most the fastest period

# CLOCKS

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_port"]
modes = ["func"]
period_ns = 1.702
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["clk_trunk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# PORT BUDGETS

[[timing.port]]
name = ["port_rx_*", "port_tx_*"]
modes = ["func"]
input_ns = [0.040, 0.680]      # valid 680 ps max, 40 ps min after clk_port
output_ns = [-0.030, 0.680]    # required 680 ps before the neighbor's edge, held 30 ps after

[[timing.port]]
name = ["trunk_*"]
modes = ["func"]
input_ns = [0.030, 0.400]
output_ns = [0.030, 0.400]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 1.75]
output_ns = [0.0, 1.75]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT

[[goal]]
figure = "bench_ingress_permille"
min = 1000

[[goal]]
figure = "bench_egress_permille"
min = 1000

# OUTLINE
# Die 369.792 x 207.360 um, fixed at RTL freeze: 62% utilization at about 1.8:1.

[[goal]]
figure = "die_area_um2"
min = 76679
max = 76681
