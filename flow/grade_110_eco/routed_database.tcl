# -----------------------------------------------------------------------------
# routed_database.tcl : split nets' wiring into the patched database
# -----------------------------------------------------------------------------

# The patched database keeps what a DEF does not carry (supply connection
# rules, global routes), so the wiring of the split nets is written into it
# from the spliced DEF, path by path as DEF gives it.

read_db $::env(START_ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc fail {text} {
    utl::error FLW 63 "ECO database: $text"
}

set handle [open $::env(SPLIT_NETS)]
set split [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
close $handle

# Routing statements of the split nets
set handle [open $::env(DEF)]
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
        set current [expr {$name in $split ? $name : ""}]
    }
    if {$current ne ""} {
        append text($current) " $line"
    }
}
close $handle

proc wire_of {name statement} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail "split net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        fail "split net $name already has wiring"
    }
    if {![regexp {\+ ROUTED (.*);\s*$} $statement -> routing]} {
        fail "split net $name has no routing in $::env(DEF)"
    }
    set words [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $routing]]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set x ""
    set y ""
    set index 0
    set count [llength $words]
    while {$index < $count} {
        set word [lindex $words $index]
        if {$word eq "NEW" || $index == 0} {
            if {$word eq "NEW"} {
                incr index
            }
            set layer [$::tech findLayer [lindex $words $index]]
            if {$layer eq "NULL"} {
                fail "unknown layer [lindex $words $index] in net $name"
            }
            $encoder newPath $layer ROUTED
            incr index
            continue
        }
        if {$word eq "("} {
            set values [lrange $words [expr {$index + 1}] [expr {$index + 3}]]
            if {[lindex $values 2] ne ")"} {
                fail "a point with an extension or an unparsed point in net $name: [lrange $words $index [expr {$index + 4}]]"
            }
            lassign $values px py
            if {$px ne "*"} {
                set x $px
            }
            if {$py ne "*"} {
                set y $py
            }
            $encoder addPoint $x $y
            incr index 4
            continue
        }
        if {$word eq "RECT"} {
            lassign [lrange $words [expr {$index + 1}] [expr {$index + 6}]] open dx1 dy1 dx2 dy2 close
            if {$open ne "(" || $close ne ")"} {
                fail "unparsed patch in net $name"
            }
            $encoder addRect $dx1 $dy1 $dx2 $dy2
            incr index 7
            continue
        }
        set via [$::tech findVia $word]
        if {$via ne "NULL"} {
            $encoder addTechVia $via
            incr index
            continue
        }
        set via [$::block findVia $word]
        if {$via ne "NULL"} {
            $encoder addVia $via
            incr index
            continue
        }
        fail "unparsed word '$word' in net $name"
    }
    $encoder end
}

foreach name $split {
    if {![info exists text($name)]} {
        fail "split net $name is not in $::env(DEF)"
    }
    wire_of $name $text($name)
    utl::report "wired $name"
}

write_db $::env(ODB)
write_def $::env(OUT_DEF)
