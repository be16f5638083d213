# ----------------------------------------------------------------------
# hdr_recon_c1g.limits.toml
# Sign-off limits of the slot at 1 GHz
# ----------------------------------------------------------------------

# The specification's limits of signoff/hdr_recon.limits.toml with three
# changes only: the functional periods of clk (1.122 to 1.000 ns) and of
# clk_ctrl (2.244 to 2.000 ns), and the die-area goal, set to the SoC's
# slot of 236.25 x 189.00 um (44,651 um2). Its limits are its own: the
# slot is a derivative of release 1.5 (doc/plan.rst section 19).

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power counted for static IR drop
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 1.5

# Clocks
[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

# Ports
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ctrl_phase"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.1]
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_L"

# Throughput, from the workload run's FIGURE tile_cycles
[[goal]]
figure = "bench_tile_cycles"
max = 24.0

# Throughput with every tile's vector differing from its neighbours',
# from the incoherent run's FIGURE tile_cycles_incoherent
[[goal]]
figure = "bench_tile_cycles_incoherent"
max = 24.0

# The SoC's slot: 236.25 x 189.00 um, 1.25:1
[[goal]]
figure = "die_area_um2"
min = 44650.0
max = 44652.0
