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
set block [ord::get_db_block]

# ======================================================================
# Placed block
# ======================================================================

# Single cells are too small at this scale, so a placed block shows its
# cell density. The supply straps would hide it.
if {$::env(VIEW) eq "density"} {
    save_image -width 640 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {{Heat Maps/Placement Density} true} \
        $::env(IMAGE)
    exit
}

# ======================================================================
# Routed block
# ======================================================================

# The routed block shows its floorplan: macros, pins and the clock trunk.
# The batch image writer can neither label nor highlight, so the picture
# is set up in the loaded copy of the layout, which is never written.

# Macros take the name of their group and index
foreach inst [$block getInsts] {
    switch -glob -- [[$inst getMaster] getName]/[$inst getName] {
        fakeregfile_128x64/*             { set group window }
        fakeram_256x128/*                { set group vector }
        fakeram_256x64/u_comp*           { set group cache }
        fakeram_256x64/u_merge.u_input*  { set group "merge in" }
        fakeram_256x64/u_merge.u_output* { set group "merge out" }
        default                          { continue }
    }
    regexp {\[([0-9]+)} [$inst getName] -> index
    $inst rename "$group $index"
}

# Clock nets that reach a register or a macro are the leaves of the tree.
# They join the signal wiring, which is hidden, so that the clock nets
# left are the trunk that technology rule 1 keeps on M6 and M7.
set trunk 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
            set leaf 1
            break
        }
    }
    if {$leaf} {
        $net setSigType SIGNAL
    } else {
        incr trunk
    }
}

# A pin marker is drawn only when its net is shown. The port nets move to
# the analog class, which the design does not use otherwise, and which
# stays visible.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setSigType ANALOG
    }
}

# Spare groups and macro-edge clusters show as placement blockages drawn
# around them, since single cells vanish at this scale.
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_(g[0-9]+|e[0-9]+_[0-9]+))_} [$inst getName] -> cluster]} {
        dict lappend clusters $cluster [$inst getBBox]
    }
}
set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
dict for {cluster boxes} $clusters {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# The core read from DEF is the union of the rows, which the viewer
# outlines piece by piece around every macro. Its bounding box is drawn
# instead.
$block setCoreArea [$block getCoreArea]

# Picture
set hidden {
    Nets/Signal Nets/Power Nets/Ground Nets/Reset Nets/Scan {Nets/Tie off}
    {Instances/StdCells/Buffers/Inverters/Timing opt.} Instances/StdCells/Buffers/Inverters/Netlist
    Instances/StdCells/Combinational Instances/StdCells/Sequential {Instances/StdCells/Level shifter}
    {Instances/StdCells/Clock tree/Buffer/Inverter} {Instances/StdCells/Clock tree/Clock gate}
    {Instances/Physical/Fill cell} Instances/Physical/Endcap Instances/Physical/Welltap
    {Instances/Physical/Tie high/low} Instances/Physical/Other
    Blockages/Routing
    Layers/M8 Layers/M9
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
lappend options -display_option {Misc/Instances/Blockages false}
lappend options -display_option {Misc/Instances/Names true}

# A window macro shows its name only from about 1,400 pixels across.
save_image -width 1400 {*}$options $::env(IMAGE)
puts "picture: [llength [$block getBTerms]] pins, $trunk clock trunk nets, [dict size $clusters] spare clusters"
