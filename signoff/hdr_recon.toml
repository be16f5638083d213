# ----------------------------------------------------------------------
# hdr_recon.toml
# Sign-off of hdr_recon, base outline (release 1.5), at 891 MHz
# ----------------------------------------------------------------------

include  = ["signoff/hdr_recon.limits.toml", "signoff/hdr_recon_common.toml", "flow/outlines/base.toml"]
design   = "design.json"
patience = 3

[files]
synth = "$build/syn/hdr_recon.v"
def   = "$build/final/hdr_recon.def"
gds   = "$build/final/hdr_recon.gds"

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
# Power goals
# ----------------------------------------------------------------------

# Workload power at TT over the bench's workload frame of 48 x 4 tiles.
# The macro part rests on the kit's placeholder views, so the figure is
# an estimate.
[[goal]]
figure = "power_mw"
max    = 110.0

# The standard-cell part stays within release 1.3's.
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 19.5
