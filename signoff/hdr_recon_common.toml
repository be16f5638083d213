# ----------------------------------------------------------------------
# hdr_recon_common.toml
# Sign-off settings shared by both grades
# ----------------------------------------------------------------------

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

# The control reset enters the core domain only through its own
# synchronizer on clk, whose output is the one control-reset input of the
# fetch unit.
[[crossing]]
scheme = "synchroniser"
from   = ["ctrl_rst_n"]
to     = ["u_clkrst.u_ctrl_core_sync.first"]
modes  = ["func"]
reason = "control reset into the core domain, through a two-flop synchronizer on clk"

# The register block samples the core reset in one flop, and every
# decision of the next control cycle reads that flop alone. A second
# stage would delay the end of CORE_RST past the first START that the
# register port can take after rst_n rises.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_regs.core_rst_seen"]
modes  = ["func"]
reason = "core reset sampled by one control flop, which every decision of the next control cycle reads alone; that cycle less the decision logic is left to resolve it"

# The synchronizers assert their output at once, so the assertion reaches
# the synchronous resets, the clock-gate enables, the enables that hold a
# flop in reset and the port gating of its domain without a clock. A flop
# that samples it mid-cycle can go metastable for one cycle only: the
# reset is held for at least 4 cycles of its domain, every flop takes it
# on the following edges, and release is synchronous through the second
# stage. The lists hold only such flops, so that any other path from a
# reset pin is reported.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_fetch.*", "u_luma.*", "u_me.*", "u_comp.*", "u_merge.*", "u_regs.start_toggle"]
modes  = ["func"]
reason = "asynchronous assertion of the synchronized core reset into the synchronous resets and clock-gate enables of the core units, and into the reset of the start toggle; held 4 cycles, released synchronously"

[[crossing]]
scheme = "other"
from   = ["ctrl_rst_n"]
to     = ["u_regs.abort", "u_regs.arready_q", "u_regs.awready_q", "u_regs.axi_err", "u_regs.bresp_q",
          "u_regs.busy_flag", "u_regs.bvalid_q", "u_regs.cfg_err", "u_regs.done", "u_regs.err_irq_en",
          "u_regs.irq", "u_regs.irq_en", "u_regs.rdata_q", "u_regs.read_go", "u_regs.rresp_q",
          "u_regs.rvalid_q", "u_regs.start_toggle", "u_regs.wready_q", "u_regs.write_go",
          "u_regs.u_reg_cg.u_icg.ENA",
          "u_regs.reg_cur_long", "u_regs.reg_gain_l", "u_regs.reg_gain_s", "u_regs.reg_hdr_out",
          "u_regs.reg_height", "u_regs.reg_luma_cur", "u_regs.reg_luma_gain", "u_regs.reg_luma_prev",
          "u_regs.reg_pen_s", "u_regs.reg_pen_t", "u_regs.reg_pen_u", "u_regs.reg_raw_cur",
          "u_regs.reg_raw_prev", "u_regs.reg_sat_hi", "u_regs.reg_sat_slope", "u_regs.reg_seed",
          "u_regs.reg_tol", "u_regs.reg_vec_cur", "u_regs.reg_vec_prev", "u_regs.reg_width",
          "u_regs.reg_xgain"]
modes  = ["func"]
reason = "asynchronous assertion of the synchronized control reset into the register block's synchronous resets, its clock-gate enable and the hold of the start toggle in reset; held 4 cycles, released synchronously"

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

# The bump feed points are the outline's: flow/outlines/NAME.toml.
