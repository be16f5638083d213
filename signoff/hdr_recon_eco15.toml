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
include  = "signoff/hdr_recon.limits.toml"
design   = "design.json"
patience = 3

[vars]
start = "build/final"
trial = "build/trial15"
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

# Bump feed points on M9, written by flow/floorplan.tcl for the frozen
# outline: VDD and VSS bumps on 50 um arrays offset by 25 um and centred
# on the die together, each fed at points along the straps under its
# 16 um pad.
sources.VDD = [["M9", 5.160, 31.400], ["M9", 5.160, 34.400], ["M9", 5.160, 37.400], ["M9", 5.160, 40.400], ["M9", 5.160, 43.400], ["M9", 11.560, 31.400], ["M9", 11.560, 34.400], ["M9", 11.560, 37.400], ["M9", 11.560, 40.400], ["M9", 11.560, 43.400], ["M9", 17.960, 31.400], ["M9", 17.960, 34.400], ["M9", 17.960, 37.400], ["M9", 17.960, 40.400], ["M9", 17.960, 43.400], ["M9", 56.360, 31.400], ["M9", 56.360, 34.400], ["M9", 56.360, 37.400], ["M9", 56.360, 40.400], ["M9", 56.360, 43.400], ["M9", 62.760, 31.400], ["M9", 62.760, 34.400], ["M9", 62.760, 37.400], ["M9", 62.760, 40.400], ["M9", 62.760, 43.400], ["M9", 69.160, 31.400], ["M9", 69.160, 34.400], ["M9", 69.160, 37.400], ["M9", 69.160, 40.400], ["M9", 69.160, 43.400], ["M9", 107.560, 31.400], ["M9", 107.560, 34.400], ["M9", 107.560, 37.400], ["M9", 107.560, 40.400], ["M9", 107.560, 43.400], ["M9", 113.960, 31.400], ["M9", 113.960, 34.400], ["M9", 113.960, 37.400], ["M9", 113.960, 40.400], ["M9", 113.960, 43.400], ["M9", 120.360, 31.400], ["M9", 120.360, 34.400], ["M9", 120.360, 37.400], ["M9", 120.360, 40.400], ["M9", 120.360, 43.400], ["M9", 158.760, 31.400], ["M9", 158.760, 34.400], ["M9", 158.760, 37.400], ["M9", 158.760, 40.400], ["M9", 158.760, 43.400], ["M9", 165.160, 31.400], ["M9", 165.160, 34.400], ["M9", 165.160, 37.400], ["M9", 165.160, 40.400], ["M9", 165.160, 43.400], ["M9", 209.960, 31.400], ["M9", 209.960, 34.400], ["M9", 209.960, 37.400], ["M9", 209.960, 40.400], ["M9", 209.960, 43.400], ["M9", 216.360, 31.400], ["M9", 216.360, 34.400], ["M9", 216.360, 37.400], ["M9", 216.360, 40.400], ["M9", 216.360, 43.400], ["M9", 5.160, 81.400], ["M9", 5.160, 84.400], ["M9", 5.160, 87.400], ["M9", 5.160, 90.400], ["M9", 5.160, 93.400], ["M9", 11.560, 81.400], ["M9", 11.560, 84.400], ["M9", 11.560, 87.400], ["M9", 11.560, 90.400], ["M9", 11.560, 93.400], ["M9", 17.960, 81.400], ["M9", 17.960, 84.400], ["M9", 17.960, 87.400], ["M9", 17.960, 90.400], ["M9", 17.960, 93.400], ["M9", 56.360, 81.400], ["M9", 56.360, 84.400], ["M9", 56.360, 87.400], ["M9", 56.360, 90.400], ["M9", 56.360, 93.400], ["M9", 62.760, 81.400], ["M9", 62.760, 84.400], ["M9", 62.760, 87.400], ["M9", 62.760, 90.400], ["M9", 62.760, 93.400], ["M9", 69.160, 81.400], ["M9", 69.160, 84.400], ["M9", 69.160, 87.400], ["M9", 69.160, 90.400], ["M9", 69.160, 93.400], ["M9", 107.560, 81.400], ["M9", 107.560, 84.400], ["M9", 107.560, 87.400], ["M9", 107.560, 90.400], ["M9", 107.560, 93.400], ["M9", 113.960, 81.400], ["M9", 113.960, 84.400], ["M9", 113.960, 87.400], ["M9", 113.960, 90.400], ["M9", 113.960, 93.400], ["M9", 120.360, 81.400], ["M9", 120.360, 84.400], ["M9", 120.360, 87.400], ["M9", 120.360, 90.400], ["M9", 120.360, 93.400], ["M9", 158.760, 81.400], ["M9", 158.760, 84.400], ["M9", 158.760, 87.400], ["M9", 158.760, 90.400], ["M9", 158.760, 93.400], ["M9", 165.160, 81.400], ["M9", 165.160, 84.400], ["M9", 165.160, 87.400], ["M9", 165.160, 90.400], ["M9", 165.160, 93.400], ["M9", 209.960, 81.400], ["M9", 209.960, 84.400], ["M9", 209.960, 87.400], ["M9", 209.960, 90.400], ["M9", 209.960, 93.400], ["M9", 216.360, 81.400], ["M9", 216.360, 84.400], ["M9", 216.360, 87.400], ["M9", 216.360, 90.400], ["M9", 216.360, 93.400], ["M9", 5.160, 131.400], ["M9", 5.160, 134.400], ["M9", 5.160, 137.400], ["M9", 5.160, 140.400], ["M9", 5.160, 143.400], ["M9", 11.560, 131.400], ["M9", 11.560, 134.400], ["M9", 11.560, 137.400], ["M9", 11.560, 140.400], ["M9", 11.560, 143.400], ["M9", 17.960, 131.400], ["M9", 17.960, 134.400], ["M9", 17.960, 137.400], ["M9", 17.960, 140.400], ["M9", 17.960, 143.400], ["M9", 56.360, 131.400], ["M9", 56.360, 134.400], ["M9", 56.360, 137.400], ["M9", 56.360, 140.400], ["M9", 56.360, 143.400], ["M9", 62.760, 131.400], ["M9", 62.760, 134.400], ["M9", 62.760, 137.400], ["M9", 62.760, 140.400], ["M9", 62.760, 143.400], ["M9", 69.160, 131.400], ["M9", 69.160, 134.400], ["M9", 69.160, 137.400], ["M9", 69.160, 140.400], ["M9", 69.160, 143.400], ["M9", 107.560, 131.400], ["M9", 107.560, 134.400], ["M9", 107.560, 137.400], ["M9", 107.560, 140.400], ["M9", 107.560, 143.400], ["M9", 113.960, 131.400], ["M9", 113.960, 134.400], ["M9", 113.960, 137.400], ["M9", 113.960, 140.400], ["M9", 113.960, 143.400], ["M9", 120.360, 131.400], ["M9", 120.360, 134.400], ["M9", 120.360, 137.400], ["M9", 120.360, 140.400], ["M9", 120.360, 143.400], ["M9", 158.760, 131.400], ["M9", 158.760, 134.400], ["M9", 158.760, 137.400], ["M9", 158.760, 140.400], ["M9", 158.760, 143.400], ["M9", 165.160, 131.400], ["M9", 165.160, 134.400], ["M9", 165.160, 137.400], ["M9", 165.160, 140.400], ["M9", 165.160, 143.400], ["M9", 209.960, 131.400], ["M9", 209.960, 134.400], ["M9", 209.960, 137.400], ["M9", 209.960, 140.400], ["M9", 209.960, 143.400], ["M9", 216.360, 131.400], ["M9", 216.360, 134.400], ["M9", 216.360, 137.400], ["M9", 216.360, 140.400], ["M9", 216.360, 143.400], ["M9", 5.160, 181.400], ["M9", 5.160, 184.400], ["M9", 5.160, 187.400], ["M9", 5.160, 190.400], ["M9", 5.160, 193.400], ["M9", 11.560, 181.400], ["M9", 11.560, 184.400], ["M9", 11.560, 187.400], ["M9", 11.560, 190.400], ["M9", 11.560, 193.400], ["M9", 17.960, 181.400], ["M9", 17.960, 184.400], ["M9", 17.960, 187.400], ["M9", 17.960, 190.400], ["M9", 17.960, 193.400], ["M9", 56.360, 181.400], ["M9", 56.360, 184.400], ["M9", 56.360, 187.400], ["M9", 56.360, 190.400], ["M9", 56.360, 193.400], ["M9", 62.760, 181.400], ["M9", 62.760, 184.400], ["M9", 62.760, 187.400], ["M9", 62.760, 190.400], ["M9", 62.760, 193.400], ["M9", 69.160, 181.400], ["M9", 69.160, 184.400], ["M9", 69.160, 187.400], ["M9", 69.160, 190.400], ["M9", 69.160, 193.400], ["M9", 107.560, 181.400], ["M9", 107.560, 184.400], ["M9", 107.560, 187.400], ["M9", 107.560, 190.400], ["M9", 107.560, 193.400], ["M9", 113.960, 181.400], ["M9", 113.960, 184.400], ["M9", 113.960, 187.400], ["M9", 113.960, 190.400], ["M9", 113.960, 193.400], ["M9", 120.360, 181.400], ["M9", 120.360, 184.400], ["M9", 120.360, 187.400], ["M9", 120.360, 190.400], ["M9", 120.360, 193.400], ["M9", 158.760, 181.400], ["M9", 158.760, 184.400], ["M9", 158.760, 187.400], ["M9", 158.760, 190.400], ["M9", 158.760, 193.400], ["M9", 165.160, 181.400], ["M9", 165.160, 184.400], ["M9", 165.160, 187.400], ["M9", 165.160, 190.400], ["M9", 165.160, 193.400], ["M9", 209.960, 181.400], ["M9", 209.960, 184.400], ["M9", 209.960, 187.400], ["M9", 209.960, 190.400], ["M9", 209.960, 193.400], ["M9", 216.360, 181.400], ["M9", 216.360, 184.400], ["M9", 216.360, 187.400], ["M9", 216.360, 190.400], ["M9", 216.360, 193.400]]
sources.VSS = [["M9", 33.960, 6.400], ["M9", 33.960, 9.400], ["M9", 33.960, 12.400], ["M9", 33.960, 15.400], ["M9", 33.960, 18.400], ["M9", 40.360, 6.400], ["M9", 40.360, 9.400], ["M9", 40.360, 12.400], ["M9", 40.360, 15.400], ["M9", 40.360, 18.400], ["M9", 85.160, 6.400], ["M9", 85.160, 9.400], ["M9", 85.160, 12.400], ["M9", 85.160, 15.400], ["M9", 85.160, 18.400], ["M9", 91.560, 6.400], ["M9", 91.560, 9.400], ["M9", 91.560, 12.400], ["M9", 91.560, 15.400], ["M9", 91.560, 18.400], ["M9", 129.960, 6.400], ["M9", 129.960, 9.400], ["M9", 129.960, 12.400], ["M9", 129.960, 15.400], ["M9", 129.960, 18.400], ["M9", 136.360, 6.400], ["M9", 136.360, 9.400], ["M9", 136.360, 12.400], ["M9", 136.360, 15.400], ["M9", 136.360, 18.400], ["M9", 142.760, 6.400], ["M9", 142.760, 9.400], ["M9", 142.760, 12.400], ["M9", 142.760, 15.400], ["M9", 142.760, 18.400], ["M9", 181.160, 6.400], ["M9", 181.160, 9.400], ["M9", 181.160, 12.400], ["M9", 181.160, 15.400], ["M9", 181.160, 18.400], ["M9", 187.560, 6.400], ["M9", 187.560, 9.400], ["M9", 187.560, 12.400], ["M9", 187.560, 15.400], ["M9", 187.560, 18.400], ["M9", 193.960, 6.400], ["M9", 193.960, 9.400], ["M9", 193.960, 12.400], ["M9", 193.960, 15.400], ["M9", 193.960, 18.400], ["M9", 232.360, 6.400], ["M9", 232.360, 9.400], ["M9", 232.360, 12.400], ["M9", 232.360, 15.400], ["M9", 232.360, 18.400], ["M9", 238.760, 6.400], ["M9", 238.760, 9.400], ["M9", 238.760, 12.400], ["M9", 238.760, 15.400], ["M9", 238.760, 18.400], ["M9", 245.160, 6.400], ["M9", 245.160, 9.400], ["M9", 245.160, 12.400], ["M9", 245.160, 15.400], ["M9", 245.160, 18.400], ["M9", 33.960, 56.400], ["M9", 33.960, 59.400], ["M9", 33.960, 62.400], ["M9", 33.960, 65.400], ["M9", 33.960, 68.400], ["M9", 40.360, 56.400], ["M9", 40.360, 59.400], ["M9", 40.360, 62.400], ["M9", 40.360, 65.400], ["M9", 40.360, 68.400], ["M9", 85.160, 56.400], ["M9", 85.160, 59.400], ["M9", 85.160, 62.400], ["M9", 85.160, 65.400], ["M9", 85.160, 68.400], ["M9", 91.560, 56.400], ["M9", 91.560, 59.400], ["M9", 91.560, 62.400], ["M9", 91.560, 65.400], ["M9", 91.560, 68.400], ["M9", 129.960, 56.400], ["M9", 129.960, 59.400], ["M9", 129.960, 62.400], ["M9", 129.960, 65.400], ["M9", 129.960, 68.400], ["M9", 136.360, 56.400], ["M9", 136.360, 59.400], ["M9", 136.360, 62.400], ["M9", 136.360, 65.400], ["M9", 136.360, 68.400], ["M9", 142.760, 56.400], ["M9", 142.760, 59.400], ["M9", 142.760, 62.400], ["M9", 142.760, 65.400], ["M9", 142.760, 68.400], ["M9", 181.160, 56.400], ["M9", 181.160, 59.400], ["M9", 181.160, 62.400], ["M9", 181.160, 65.400], ["M9", 181.160, 68.400], ["M9", 187.560, 56.400], ["M9", 187.560, 59.400], ["M9", 187.560, 62.400], ["M9", 187.560, 65.400], ["M9", 187.560, 68.400], ["M9", 193.960, 56.400], ["M9", 193.960, 59.400], ["M9", 193.960, 62.400], ["M9", 193.960, 65.400], ["M9", 193.960, 68.400], ["M9", 232.360, 56.400], ["M9", 232.360, 59.400], ["M9", 232.360, 62.400], ["M9", 232.360, 65.400], ["M9", 232.360, 68.400], ["M9", 238.760, 56.400], ["M9", 238.760, 59.400], ["M9", 238.760, 62.400], ["M9", 238.760, 65.400], ["M9", 238.760, 68.400], ["M9", 245.160, 56.400], ["M9", 245.160, 59.400], ["M9", 245.160, 62.400], ["M9", 245.160, 65.400], ["M9", 245.160, 68.400], ["M9", 33.960, 106.400], ["M9", 33.960, 109.400], ["M9", 33.960, 112.400], ["M9", 33.960, 115.400], ["M9", 33.960, 118.400], ["M9", 40.360, 106.400], ["M9", 40.360, 109.400], ["M9", 40.360, 112.400], ["M9", 40.360, 115.400], ["M9", 40.360, 118.400], ["M9", 85.160, 106.400], ["M9", 85.160, 109.400], ["M9", 85.160, 112.400], ["M9", 85.160, 115.400], ["M9", 85.160, 118.400], ["M9", 91.560, 106.400], ["M9", 91.560, 109.400], ["M9", 91.560, 112.400], ["M9", 91.560, 115.400], ["M9", 91.560, 118.400], ["M9", 129.960, 106.400], ["M9", 129.960, 109.400], ["M9", 129.960, 112.400], ["M9", 129.960, 115.400], ["M9", 129.960, 118.400], ["M9", 136.360, 106.400], ["M9", 136.360, 109.400], ["M9", 136.360, 112.400], ["M9", 136.360, 115.400], ["M9", 136.360, 118.400], ["M9", 142.760, 106.400], ["M9", 142.760, 109.400], ["M9", 142.760, 112.400], ["M9", 142.760, 115.400], ["M9", 142.760, 118.400], ["M9", 181.160, 106.400], ["M9", 181.160, 109.400], ["M9", 181.160, 112.400], ["M9", 181.160, 115.400], ["M9", 181.160, 118.400], ["M9", 187.560, 106.400], ["M9", 187.560, 109.400], ["M9", 187.560, 112.400], ["M9", 187.560, 115.400], ["M9", 187.560, 118.400], ["M9", 193.960, 106.400], ["M9", 193.960, 109.400], ["M9", 193.960, 112.400], ["M9", 193.960, 115.400], ["M9", 193.960, 118.400], ["M9", 232.360, 106.400], ["M9", 232.360, 109.400], ["M9", 232.360, 112.400], ["M9", 232.360, 115.400], ["M9", 232.360, 118.400], ["M9", 238.760, 106.400], ["M9", 238.760, 109.400], ["M9", 238.760, 112.400], ["M9", 238.760, 115.400], ["M9", 238.760, 118.400], ["M9", 245.160, 106.400], ["M9", 245.160, 109.400], ["M9", 245.160, 112.400], ["M9", 245.160, 115.400], ["M9", 245.160, 118.400], ["M9", 33.960, 156.400], ["M9", 33.960, 159.400], ["M9", 33.960, 162.400], ["M9", 33.960, 165.400], ["M9", 33.960, 168.400], ["M9", 40.360, 156.400], ["M9", 40.360, 159.400], ["M9", 40.360, 162.400], ["M9", 40.360, 165.400], ["M9", 40.360, 168.400], ["M9", 85.160, 156.400], ["M9", 85.160, 159.400], ["M9", 85.160, 162.400], ["M9", 85.160, 165.400], ["M9", 85.160, 168.400], ["M9", 91.560, 156.400], ["M9", 91.560, 159.400], ["M9", 91.560, 162.400], ["M9", 91.560, 165.400], ["M9", 91.560, 168.400], ["M9", 129.960, 156.400], ["M9", 129.960, 159.400], ["M9", 129.960, 162.400], ["M9", 129.960, 165.400], ["M9", 129.960, 168.400], ["M9", 136.360, 156.400], ["M9", 136.360, 159.400], ["M9", 136.360, 162.400], ["M9", 136.360, 165.400], ["M9", 136.360, 168.400], ["M9", 142.760, 156.400], ["M9", 142.760, 159.400], ["M9", 142.760, 162.400], ["M9", 142.760, 165.400], ["M9", 142.760, 168.400], ["M9", 181.160, 156.400], ["M9", 181.160, 159.400], ["M9", 181.160, 162.400], ["M9", 181.160, 165.400], ["M9", 181.160, 168.400], ["M9", 187.560, 156.400], ["M9", 187.560, 159.400], ["M9", 187.560, 162.400], ["M9", 187.560, 165.400], ["M9", 187.560, 168.400], ["M9", 193.960, 156.400], ["M9", 193.960, 159.400], ["M9", 193.960, 162.400], ["M9", 193.960, 165.400], ["M9", 193.960, 168.400], ["M9", 232.360, 156.400], ["M9", 232.360, 159.400], ["M9", 232.360, 162.400], ["M9", 232.360, 165.400], ["M9", 232.360, 168.400], ["M9", 238.760, 156.400], ["M9", 238.760, 159.400], ["M9", 238.760, 162.400], ["M9", 238.760, 165.400], ["M9", 238.760, 168.400], ["M9", 245.160, 156.400], ["M9", 245.160, 159.400], ["M9", 245.160, 162.400], ["M9", 245.160, 165.400], ["M9", 245.160, 168.400]]
