# -----------------------------------------------------------------------------
# eco_110_picture.tcl : the hold delay cells by their registers
# -----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
file mkdir [file dirname $::env(IMAGE)]

set block [ord::get_db_block]

set new_cells {}
foreach inst [$block getInsts] {
    if {[string match $::env(CELLS) [$inst getName]]} {
        lappend new_cells $inst
    }
}
if {[llength $new_cells] == 0} {
    error "no cell $::env(CELLS) in $::env(DEF)"
}

# Cells within 300 um of each other share a picture.
set groups {}
foreach inst $new_cells {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] gx gy
        if {abs($gx - $x) < 300 && abs($gy - $y) < 300} {
            lset groups $index 1 [concat [lindex $groups $index 1] $inst]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend groups [list [list $x $y] [list $inst]]
    }
}

# Cells and signal wires, the new cells and their nets highlighted
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach inst $new_cells {
    gui::highlight_inst [$inst getName] 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            gui::highlight_net [[$iterm getNet] getName] 1
        }
    }
}

set number 0
foreach group $groups {
    incr number
    set xs {}
    set ys {}
    foreach inst [lindex $group 1] {
        set box [$inst getBBox]
        lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
        lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
    }
    set area [list [expr {[tcl::mathfunc::min {*}$xs] - 25}] [expr {[tcl::mathfunc::min {*}$ys] - 25}] \
                   [expr {[tcl::mathfunc::max {*}$xs] + 25}] [expr {[tcl::mathfunc::max {*}$ys] + 25}]]
    set image "[file rootname $::env(IMAGE)]_$number.png"
    save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / $::env(PIXELS)}] $image
    puts "picture $image: [join [lmap inst [lindex $group 1] {$inst getName}] {, }]"
}
