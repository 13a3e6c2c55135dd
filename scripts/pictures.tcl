# -----------------------------------------------------------------------------
# pictures.tcl : cell, macro and congestion pictures of a DEF
# -----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
file mkdir [file dirname $::env(IMAGE)]

set block      [ord::get_db_block]
set die        [$block getDieArea]
set area       [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution [expr {[ord::dbu_to_microns [$die dy]] / $::env(PIXELS)}]

# -----------------------------------------------------------------------------
# Cells and macros
# -----------------------------------------------------------------------------

# Wires, the supply grid and the filler and tap cells are left out, so that
# the macros, their channels and the cell regions can be told apart at a few
# hundred pixels.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Short names of the macros at their centres
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {(u_bank\d+|u_fft_ram\d+)\.u_macro$} [$inst getName] -> label]} {
        set label [$inst getName]
    }
    set box [$inst getBBox]
    gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                   [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
                   [string range $label 2 end] center white 14
}

# Spare groups, where asked, as a mark at each group's centre: yellow for a
# group whose spares are all tied, magenta for one with a spare in use.
if {[info exists ::env(SPARE_MARKS)] && $::env(SPARE_MARKS) ne ""} {
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
            continue
        }
        set box [$inst getBBox]
        lappend spare_x($group) [$box xMin] [$box xMax]
        lappend spare_y($group) [$box yMin] [$box yMax]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && ![string match spare_* [[$iterm getNet] getName]]
                && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                set spare_used($group) 1
            }
        }
    }
    foreach group [array names spare_x] {
        set x [expr {([tcl::mathfunc::min {*}$spare_x($group)] + [tcl::mathfunc::max {*}$spare_x($group)]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$spare_y($group)] + [tcl::mathfunc::max {*}$spare_y($group)]) / 2}]
        gui::add_label [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] "+" center \
            [expr {[info exists spare_used($group)] ? "magenta" : "yellow"}] 18
    }
}

# A cell is smaller than a pixel and would not be drawn, so the placed cells
# show as their density in squares of 25 um.
gui::set_heatmap Placement GridX 25
gui::set_heatmap Placement GridY 25
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -resolution $resolution $::env(IMAGE)
gui::set_display_controls "Heat Maps/Placement Density" visible false

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------

if {[info exists ::env(CONGESTION_IMAGE)] && $::env(CONGESTION_IMAGE) ne ""} {
    set_routing_layers -signal $::env(ROUTING_LAYERS)
    global_route -allow_congestion -congestion_report_file [file rootname $::env(CONGESTION_IMAGE)].rpt
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_heatmap Routing rebuild
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -area $area -resolution $resolution $::env(CONGESTION_IMAGE)
}
