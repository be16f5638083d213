# ----------------------------------------------------------------------
# hdr_recon.sdc
# Functional mode of the 891 MHz grade, ps and fF
# ----------------------------------------------------------------------

# clk at 891 MHz; clk_ctrl divides it by two
set core_period 1122

source constraints/hdr_recon_func.sdc
