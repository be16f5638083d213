# ----------------------------------------------------------------------
# hdr_recon.toml
# Sign-off configuration of hdr_recon
# ----------------------------------------------------------------------

include  = "signoff/hdr_recon.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/syn/hdr_recon.v"
def   = "build/final/hdr_recon.def"
gds   = "build/final/hdr_recon.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hdr_recon.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hdr_recon_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------

# The scan ports carry no functional traffic; they get a core-port budget
# in func and 2 ns of the 10 ns shift clock in shift. In shift mode the
# functional ports keep their func budgets.
[[timing.clock]]
name           = "clk_ctrl"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.034]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name   = "*rst_n"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "m_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name     = "ctrl_phase"
modes    = ["shift"]
input_ns = [0.0, 0.5]
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "s_axil_*"
modes     = ["shift"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 1.1]
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name     = "test_mode"
modes    = ["shift"]
input_ns = [0.0, 2.0]
driver   = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name     = "*rst_n"
modes    = ["shift"]
input_ns = [0.0, 2.0]
driver   = "BUFx2_ASAP7_75t_L"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Resets and test inputs
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctrl_rst_n"]
to     = ["u_clkrst.u_core_sync.*", "u_clkrst.u_ctrl_sync.*"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through a two-flop synchronizer in its own domain"

# The synchronizers assert their output at once, so the assertion reaches
# the synchronous resets, the clock-gate enables and the port gating of
# its domain without a clock. A flop that samples it mid-cycle can go
# metastable for one cycle only: the reset is held for at least 4 cycles of
# its domain, every flop takes it on the following edges, and release is
# synchronous through the second stage.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion of a synchronized reset into its own domain's synchronous resets; held 4 cycles, released synchronously"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset pins drive both domains directly past the synchronizers"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock", "m_axi_arcache", "m_axi_arprot", "m_axi_arid[3]", "m_axi_arid[4]", "m_axi_arid[5]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_awsize", "m_axi_awburst", "m_axi_awlock", "m_axi_awcache", "m_axi_awprot", "m_axi_awqos", "m_axi_awid[2]", "m_axi_awid[3]", "m_axi_awid[4]", "m_axi_awid[5]"]
reason = "fixed AXI4 fields (32-byte INCR beats, aligned addresses, no lock, cache 0010, prot 000, write QoS 0), ID and length bits above the block's largest ID and burst"

[[allow]]
what   = "unread_input"
names  = ["m_axi_bid[2]", "m_axi_bid[3]", "m_axi_bid[4]", "m_axi_bid[5]", "m_axi_rid[3]", "m_axi_rid[4]", "m_axi_rid[5]", "s_axil_arprot", "s_axil_awprot"]
reason = "response ID bits above the block's largest ID, and AXI4-Lite protection bits, which the register port ignores"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "frame_start_ns"
to_ns    = "frame_end_ns"

# Bump feed points on M9, written by flow/floorplan.tcl for the frozen
# outline: VDD and VSS bumps on 50 um arrays offset by 25 um, each fed at
# the straps under its 16 um pad.
sources.VDD = [["M9", 17.960, 25.000], ["M9", 24.360, 25.000], ["M9", 30.760, 25.000], ["M9", 69.160, 25.000], ["M9", 75.560, 25.000], ["M9", 81.960, 25.000], ["M9", 120.360, 25.000], ["M9", 126.760, 25.000], ["M9", 171.560, 25.000], ["M9", 177.960, 25.000], ["M9", 222.760, 25.000], ["M9", 229.160, 25.000], ["M9", 17.960, 75.000], ["M9", 24.360, 75.000], ["M9", 30.760, 75.000], ["M9", 69.160, 75.000], ["M9", 75.560, 75.000], ["M9", 81.960, 75.000], ["M9", 120.360, 75.000], ["M9", 126.760, 75.000], ["M9", 171.560, 75.000], ["M9", 177.960, 75.000], ["M9", 222.760, 75.000], ["M9", 229.160, 75.000], ["M9", 17.960, 125.000], ["M9", 24.360, 125.000], ["M9", 30.760, 125.000], ["M9", 69.160, 125.000], ["M9", 75.560, 125.000], ["M9", 81.960, 125.000], ["M9", 120.360, 125.000], ["M9", 126.760, 125.000], ["M9", 171.560, 125.000], ["M9", 177.960, 125.000], ["M9", 222.760, 125.000], ["M9", 229.160, 125.000], ["M9", 17.960, 175.000], ["M9", 24.360, 175.000], ["M9", 30.760, 175.000], ["M9", 69.160, 175.000], ["M9", 75.560, 175.000], ["M9", 81.960, 175.000], ["M9", 120.360, 175.000], ["M9", 126.760, 175.000], ["M9", 171.560, 175.000], ["M9", 177.960, 175.000], ["M9", 222.760, 175.000], ["M9", 229.160, 175.000]]
sources.VSS = [["M9", 46.760, 50.000], ["M9", 53.160, 50.000], ["M9", 97.960, 50.000], ["M9", 104.360, 50.000], ["M9", 142.760, 50.000], ["M9", 149.160, 50.000], ["M9", 155.560, 50.000], ["M9", 193.960, 50.000], ["M9", 200.360, 50.000], ["M9", 206.760, 50.000], ["M9", 245.160, 50.000], ["M9", 251.560, 50.000], ["M9", 46.760, 100.000], ["M9", 53.160, 100.000], ["M9", 97.960, 100.000], ["M9", 104.360, 100.000], ["M9", 142.760, 100.000], ["M9", 149.160, 100.000], ["M9", 155.560, 100.000], ["M9", 193.960, 100.000], ["M9", 200.360, 100.000], ["M9", 206.760, 100.000], ["M9", 245.160, 100.000], ["M9", 251.560, 100.000], ["M9", 46.760, 150.000], ["M9", 53.160, 150.000], ["M9", 97.960, 150.000], ["M9", 104.360, 150.000], ["M9", 142.760, 150.000], ["M9", 149.160, 150.000], ["M9", 155.560, 150.000], ["M9", 193.960, 150.000], ["M9", 200.360, 150.000], ["M9", 206.760, 150.000], ["M9", 245.160, 150.000], ["M9", 251.560, 150.000], ["M9", 46.760, 200.000], ["M9", 53.160, 200.000], ["M9", 97.960, 200.000], ["M9", 104.360, 200.000], ["M9", 142.760, 200.000], ["M9", 149.160, 200.000], ["M9", 155.560, 200.000], ["M9", 193.960, 200.000], ["M9", 200.360, 200.000], ["M9", 206.760, 200.000], ["M9", 245.160, 200.000], ["M9", 251.560, 200.000]]
