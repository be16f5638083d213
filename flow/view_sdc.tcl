# ----------------------------------------------------------------------
# view_sdc.tcl
# Hand-off constraints of one grade and mode
# ----------------------------------------------------------------------

source flow/view_corner.tcl

# The committed SDC places its port delays at the mean clock arrival of
# this layout, which needs the sign-off helper; the written copy names
# the reference register itself and reads without it.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_DIR)/$::env(VIEW_NAME).sdc
