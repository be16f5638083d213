# ----------------------------------------------------------------------
# hdr_recon_1g.sdc
# Functional mode of the 1 GHz grade, ps and fF
# ----------------------------------------------------------------------

# clk at 1 GHz; clk_ctrl divides it by two
set core_period 1000

source constraints/hdr_recon_func.sdc
