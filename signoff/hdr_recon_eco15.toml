# ----------------------------------------------------------------------
# hdr_recon_eco15.toml
# Sign-off of the REVISION trial on the 1 GHz layout
# ----------------------------------------------------------------------

# The trial build of make revision-trial against the final layout that it
# started from. The target gives another start as -D start and -D trial,
# with the four nets of the stage's report.txt as -D net_1 to net_4. The
# defaults are those of the trial on the 1 GHz layout: the new net of bit
# 1, the low tie net that bit 0 joins, and the tie nets of bits 1 and 0.
# Limits, modes and lists are those of hdr_recon.toml.
include  = ["signoff/hdr_recon.limits.toml", "flow/outlines/base.toml"]
design   = "design.json"
patience = 3

[vars]
start = "build/base/final"
trial = "build/base/trial15"
net_1 = "revision_bit1"
net_2 = "spare_g30_lo"
net_3 = "u_regs._0565_"
net_4 = "u_regs._0690_"

[files]
synth = "$trial/syn/hdr_recon.v"
def   = "$trial/metal_eco/hdr_recon.def"
gds   = "$trial/metal_eco/hdr_recon.gds"

# Base layers, outline and pins as at the start, and every metal and via
# mask but on the nets that the change names.
[frozen]
start  = "$start/hdr_recon.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
except = ["$net_1", "$net_2", "$net_3", "$net_4"]
reason = "the trial change: the new net of REVISION bit 1 from a spare tie-high, the low tie net of the group that bit 0 joins, and the tie nets of bits 0 and 1, which lost their loads"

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
what   = "constant_output"
names  = ["m_axi_wstrb[0]", "m_axi_wstrb[1]", "m_axi_wstrb[2]", "m_axi_wstrb[3]", "m_axi_wstrb[4]", "m_axi_wstrb[5]", "m_axi_wstrb[6]", "m_axi_wstrb[7]", "m_axi_wstrb[8]", "m_axi_wstrb[9]", "m_axi_wstrb[10]", "m_axi_wstrb[11]", "m_axi_wstrb[12]", "m_axi_wstrb[13]", "m_axi_wstrb[14]", "m_axi_wstrb[15]"]
reason = "every write enables its lower 16 bytes: HDR, vector and two-tile luma beats are whole, and the luma tile of a one-row pass is an even tile row, bytes 0 to 15"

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

