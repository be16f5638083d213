# ----------------------------------------------------------------------
# clock_cells.tcl
# Cells of the clock tree
# ----------------------------------------------------------------------

# SLVT buffers, which the tree builder and the ECO's slew sizing share,
# smallest first. See cts.tcl for the choice.
set ::clock_buffers     {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set ::clock_root_buffer BUFx16f_ASAP7_75t_SL

# The RTL's clock gates, ICGx1 in RVT, become this gate before the tree.
set ::clock_gate        ICGx4_ASAP7_75t_SL
