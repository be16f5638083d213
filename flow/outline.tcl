# ----------------------------------------------------------------------
# outline.tcl
# The outline's settings as ::outline(KEY)
# ----------------------------------------------------------------------

# OUTLINE_FILE names flow/outlines/NAME.toml; scripts/outline.py reads it.
if {![info exists ::env(OUTLINE_FILE)] || ![file exists $::env(OUTLINE_FILE)]} {
    error "outline: OUTLINE_FILE names no settings file"
}
eval [exec python3 scripts/outline.py tcl $::env(OUTLINE_FILE)]
