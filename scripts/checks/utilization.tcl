# -----------------------------------------------------------------------------
# utilization.tcl : cells and macros over the core, floorplan and routed
# -----------------------------------------------------------------------------

# The specification's figure is that of the floorplan: the synthesized
# standard cells and the macros over the core that the floorplan stage made.
# The routed figure counts every placed core cell but fill and decap cells,
# so scan, the clock trees, repair and antenna diodes add to it. It is
# printed beside the floorplan figure and is not judged.
#
# tclsh utilization.tcl judge FLOORPLAN ROUTED    judges the two measurements
# In the layout tool, with DEF, LEFS and RESULT set, the script measures one
# DEF. With NETLIST set as well, the cells and macros are the instances of
# that netlist, and the DEF gives only the core.

set target_pct 52.0

proc result_fields {path} {
    if {![file readable $path]} {
        puts "utilization: FAIL, $path is missing, so its layout was not measured"
        exit 1
    }
    set handle [open $path]
    set fields [split [string trim [read $handle]] "\t"]
    close $handle
    foreach value [lrange $fields 1 end] {
        if {![string is double -strict $value]} {
            puts "utilization: FAIL, $path holds no figures: $fields"
            exit 1
        }
    }
    if {[llength $fields] != 6 || [lindex $fields 5] <= 0.0} {
        puts "utilization: FAIL, $path holds no figures: $fields"
        exit 1
    }
    return $fields
}

# -----------------------------------------------------------------------------
# Judge
# -----------------------------------------------------------------------------

if {[info commands read_def] eq ""} {
    if {[lindex $argv 0] ne "judge" || [llength $argv] != 3} {
        puts "utilization: FAIL, the judge takes the floorplan and routed measurements"
        exit 1
    }
    lassign [result_fields [lindex $argv 1]] - cells cell_um2 macros macro_um2 core_um2
    lassign [result_fields [lindex $argv 2]] - routed_cells routed_cell_um2 - routed_macro_um2 routed_core_um2

    set floorplan_pct [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]
    set routed_pct    [expr {100.0 * ($routed_cell_um2 + $routed_macro_um2) / $routed_core_um2}]
    set figure [format "floorplan %.2f%% (%d synthesized cells %.0f um2, %d macros %.0f um2, core %.0f um2)" \
                    $floorplan_pct [expr {int($cells)}] $cell_um2 [expr {int($macros)}] $macro_um2 $core_um2]
    set routed [format "routed %.2f%% (%d cells %.0f um2), not a limit" \
                    $routed_pct [expr {int($routed_cells)}] $routed_cell_um2]
    set difference [expr {$floorplan_pct - $target_pct}]

    # The target is an upper bound.
    if {$difference > 0.05} {
        puts [format "utilization: FAIL, %s against the specification's %.1f%%, %.2f points over; %s" \
                  $figure $target_pct $difference $routed]
        exit 1
    }
    puts [format "utilization: PASS, %s against the specification's %.1f%%, %.2f points under; %s" \
              $figure $target_pct [expr {-$difference}] $routed]
    exit 0
}

# -----------------------------------------------------------------------------
# Measure one layout
# -----------------------------------------------------------------------------

foreach name {DEF LEFS RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 2
    }
}
set netlist ""
if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
}
foreach path [concat $::env(LEFS) $::env(DEF) $netlist] {
    if {![file readable $path]} {
        puts "FAIL: $path does not exist"
        exit 2
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_um2 <= 0.0} {
    puts "FAIL: $::env(DEF) has no rows, so the core area is unknown"
    exit 2
}

# Cell names of the placed instances, or of the netlist's instance
# statements, which in a flat netlist begin with the cell and the instance
# name and open the port list.
set masters {}
if {$netlist eq ""} {
    foreach inst [$block getInsts] {
        lappend masters [[$inst getMaster] getName]
    }
} else {
    set handle [open $netlist]
    set modules 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*module\s} $line]} {
            incr modules
        } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell]} {
            lappend masters $cell
        }
    }
    close $handle
    if {$modules != 1} {
        puts "FAIL: $netlist holds $modules modules, and only a flat netlist is read"
        exit 2
    }
}

set cells 0
set macros 0
set cell_um2  0.0
set macro_um2 0.0
foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        puts "FAIL: no LEF view of cell $name"
        exit 2
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_um2 [expr {$macro_um2 + $area}]
        incr macros
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"
              && ![string match sg13g2_fill_* $name] && ![string match sg13g2_decap_* $name]} {
        set cell_um2 [expr {$cell_um2 + $area}]
        incr cells
    }
}
if {$cells == 0 || $macros == 0} {
    puts "FAIL: $cells cells and $macros macros found, so the layout was not read"
    exit 2
}

set handle [open $::env(RESULT) w]
puts $handle [join [list [file tail $::env(DEF)] $cells [format %.2f $cell_um2] $macros \
                        [format %.2f $macro_um2] [format %.2f $core_um2]] "\t"]
close $handle
