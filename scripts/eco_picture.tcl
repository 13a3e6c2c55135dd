# -----------------------------------------------------------------------------
# eco_picture.tcl : the ECO's new cells among the command processor
# -----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
file mkdir [file dirname $::env(IMAGE)]

set block [ord::get_db_block]

# The window holds every new cell with a margin of 20 um.
set new_cells {}
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]] || [string match *error_irq_enable_q* [$inst getName]]} {
        lappend new_cells $inst
    }
}
if {[llength $new_cells] == 0} {
    error "no new cell of the ECO in $::env(DEF)"
}
set xs {}
set ys {}
foreach inst $new_cells {
    set box [$inst getBBox]
    lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
    lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] - 20}] [expr {[tcl::mathfunc::min {*}$ys] - 20}] \
               [expr {[tcl::mathfunc::max {*}$xs] + 20}] [expr {[tcl::mathfunc::max {*}$ys] + 20}]]

# Cells without wires or grid, the new ones selected and named
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach inst $new_cells {
    gui::highlight_inst [$inst getName] 0
}
save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / $::env(PIXELS)}] $::env(IMAGE)
