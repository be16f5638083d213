# ----------------------------------------------------------------------
# settings.tcl
# Constraints, wire values and cell choice
# ----------------------------------------------------------------------

# ======================================================================
# Constraints
# ======================================================================

# The functional constraints with scan_en left free, so that repair also
# sees the scan shift paths. test_mode stays at 0: it is static, and free
# it would only time its reset bypass into the ready outputs.
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]

# ======================================================================
# Wires
# ======================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# ======================================================================
# Cells
# ======================================================================

# The hold-delay cells stay usable; RVT serves only the instantiated
# clock gates, and DFFHQx4 has no scan twin.
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[string match HB* $name]} {
        continue
    }
    foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQx4* ICG* DHL* DLL*} {
        if {[string match $pattern $name]} {
            lappend barred $cell
            break
        }
    }
}
set_dont_use $barred
