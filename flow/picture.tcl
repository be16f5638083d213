# ----------------------------------------------------------------------
# picture.tcl
# Layout pictures for the run records
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
             fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF_FILE)

# A placed block shows its cell density, since single cells are too small
# at this scale; a routed block shows its signal wires. The supply straps
# would hide both.
if {$::env(VIEW) eq "density"} {
    save_image -width 640 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {{Heat Maps/Placement Density} true} \
        $::env(IMAGE)
} else {
    save_image -width 640 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        $::env(IMAGE)
}
