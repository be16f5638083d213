# ----------------------------------------------------------------------
# hdr_recon_c_eco.toml
# Metal-only change on the slot's layout at 891 MHz
# ----------------------------------------------------------------------

# The trial build of make revision-trial against the slot's final layout,
# with the slot's limits and feed points. The target gives the start, the
# trial folder and the four nets of the stage's report as -D start,
# -D trial and -D net_1 to net_4; the defaults are those of the trial on
# the slot's layout (run 52).
include  = ["signoff/hdr_recon_c.limits.toml", "signoff/hdr_recon_common.toml", "flow/outlines/slot.toml"]
design   = "design.json"
patience = 3

[vars]
start = "build/slot/final"
trial = "build/slot/trial"
net_1 = "revision_bit1"
net_2 = "spare_g21_lo"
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
