# -----------------------------------------------------------------------------
# refill.tcl : router's fill of 2.0, redone where the wiring changed
# -----------------------------------------------------------------------------

# The density fill of the whole die shifts shapes up to 0.45 mm from the new
# wires, so the fill of release 2.0 is kept and only windows around the old
# and new wiring of the split nets are filled again. Fill kept outside a
# window and new fill inside it lie at least the widest fill spacing apart.

read_db $::env(ROUTED_ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc fail {text} {
    utl::error FLW 64 "ECO fill: $text"
}

if {[llength [$block getFills]] > 0} {
    fail "the routed database already holds fill"
}

set handle [open $::env(SPLIT_NETS)]
set split [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
close $handle

set handle [open $::env(FILL_CONFIG)]
set spacing 0.0
foreach {- value} [regexp -all -inline {"space_to_fill":\s*([0-9.]+)} [read $handle]] {
    set spacing [expr {max($spacing, $value)}]
}
close $handle
if {$spacing <= 0} {
    fail "no fill spacing in $::env(FILL_CONFIG)"
}
set gap    [expr {round($spacing * $dbu)}]
set margin [expr {round($::env(REFILL_MARGIN_UM) * $dbu)}]

# Wire segments of the split nets, before and after: {x0 y0 x1 y1} each
proc segments {path names} {
    set found {}
    set handle [open $path]
    set inside 0
    set current ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^NETS \d+ ;} $line]} {
            set inside 1
            continue
        }
        if {!$inside} {
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set current [expr {$name in $names ? $name : ""}]
        }
        if {$current eq ""} {
            continue
        }
        foreach {- x0 y0 x1 y1} [regexp -all -inline {\( (\d+) (\d+) \)(?: \( (\S+) (\S+) \))?} $line] {
            set x1 [expr {$x1 in {"" *} ? $x0 : $x1}]
            set y1 [expr {$y1 in {"" *} ? $y0 : $y1}]
            lappend found [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
    }
    close $handle
    return $found
}

# Windows stay inside the core, where the router's fill of 2.0 lies. Fill
# beyond it would widen the fill cell of the GDS, whose outline the GDS
# step keeps free of Activ fill.
set core [$block getCoreArea]
set windows {}
foreach segment [concat [segments $::env(START_DEF) $split] [segments $::env(ROUTED_DEF) $split]] {
    lassign $segment x0 y0 x1 y1
    set x0 [expr {max($x0 - $margin, [$core xMin])}]
    set y0 [expr {max($y0 - $margin, [$core yMin])}]
    set x1 [expr {min($x1 + $margin, [$core xMax])}]
    set y1 [expr {min($y1 + $margin, [$core yMax])}]
    if {$x0 < $x1 && $y0 < $y1} {
        lappend windows [list $x0 $y0 $x1 $y1]
    }
}
if {[llength $windows] == 0} {
    fail "the split nets have no wiring in $::env(START_DEF) or $::env(ROUTED_DEF)"
}
utl::report "refill: [llength $windows] windows around the wiring of [llength $split] split nets"

proc inside_window {x0 y0 x1 y1 inset} {
    foreach window $::windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x0 >= $wx0 + $inset && $y0 >= $wy0 + $inset && $x1 <= $wx1 - $inset && $y1 <= $wy1 - $inset} {
            return 1
        }
    }
    return 0
}

proc touches_window {x0 y0 x1 y1} {
    foreach window $::windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
            return 1
        }
    }
    return 0
}

# New fill in the windows, kept where it lies a fill spacing inside one
foreach window $windows {
    density_fill -rules $::env(FILL_CONFIG) -area [lmap value $window {expr {double($value) / $dbu}}]
}
set added 0
set dropped 0
foreach fill [$block getFills] {
    set box [$fill getRect]
    if {[inside_window [$box xMin] [$box yMin] [$box xMax] [$box yMax] $gap]} {
        incr added
    } else {
        odb::dbFill_destroy $fill
        incr dropped
    }
}

# The fill of 2.0 outside every window
set kept 0
set removed 0
set outside 0
set handle [open $::env(START_FINAL_DEF)]
set inside 0
while {[gets $handle line] >= 0} {
    if {[regexp {^FILLS \d+ ;} $line]} {
        set inside 1
        continue
    }
    if {!$inside} {
        continue
    }
    if {[string match "END FILLS*" $line]} {
        break
    }
    if {![regexp {^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $line -> name x0 y0 x1 y1]} {
        fail "unparsed fill line in $::env(START_FINAL_DEF): $line"
    }
    if {[touches_window $x0 $y0 $x1 $y1]} {
        incr removed
        continue
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        fail "fill layer $name is not in the technology"
    }
    odb::dbFill_create $block 0 0 $layer $x0 $y0 $x1 $y1
    incr kept
}
close $handle
if {$kept == 0} {
    fail "$::env(START_FINAL_DEF) gave no fill"
}
foreach fill [$block getFills] {
    set box [$fill getRect]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
if {$outside > 0} {
    fail "$outside fill shapes lie outside the core"
}
utl::report "refill: $kept shapes of 2.0 kept, $removed in the windows removed, $added new ones in them ($dropped at their edges left out)"

write_db $::env(FILL_ODB)
