# -----------------------------------------------------------------------------
# pads_doc.tcl : pad list and bonding map from the pad order
# -----------------------------------------------------------------------------

# tclsh scripts/pads_doc.tcl PADS DEF OUT LEF...
# The order and leads come from the pad order file. The bond pad centres are
# read from the placed bond pads of a floorplan DEF, so they follow the
# placement rule of the pad ring script. Exits 1 if the two disagree.

lassign $argv order_file def_file out_file
set lef_files [lrange $argv 3 end]
source $order_file

proc stop {text} {
    puts stderr "pads_doc: $text"
    exit 1
}

set vectors  {adc_data host_rx_data host_tx_data scan_in scan_out}
set supplies {
    vdd   {VDD   "core supply, 1.2 V"}
    vss   {VSS   "core ground"}
    iovdd {IOVDD "I/O supply, 3.3 V"}
    iovss {IOVSS "I/O ground"}
}
set side_names {west West south South east East north North}
set lead_order {west south east north}
set first_lead {west 1 south 21 east 41 north 61}

# -----------------------------------------------------------------------------
# Cell sizes and the bond pad layer
# -----------------------------------------------------------------------------

set size [dict create]
set bond_layer ""
foreach lef $lef_files {
    set in [open $lef]
    set macro ""
    set in_pin 0
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set size $macro [list $width $height]
        }
        if {[string match bondpad_* $macro]} {
            if {[regexp {^\s*PIN\s+pad} $line]} {
                set in_pin 1
            } elseif {[regexp {^\s*END\s+pad} $line]} {
                set in_pin 0
            } elseif {$in_pin && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                set bond_layer $layer
            }
        }
    }
    close $in
}
if {$bond_layer eq ""} {
    stop "no bond pad pin layer in the LEF files"
}

# -----------------------------------------------------------------------------
# Floorplan DEF
# -----------------------------------------------------------------------------

set place [dict create]
set in [open $def_file]
set in_components 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
        continue
    }
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> - - die_x die_y]} {
        continue
    }
    if {[regexp {^\s*COMPONENTS\s} $line]} {
        set in_components 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
        break
    } elseif {$in_components
              && [regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]
              && ($master eq "sg13g2_Corner" || [string match bondpad_* $master] || [string match sg13g2_IOPad* $master])} {
        dict set place $name [list $master $x $y $orient]
    }
}
close $in
if {![info exists dbu] || ![info exists die_x]} {
    stop "$def_file lacks units or a die area"
}

# Centre of a placed cell in um.
proc centre {name} {
    global place size dbu
    lassign [dict get $place $name] master x y orient
    if {![dict exists $size $master]} {
        stop "no LEF size for $master"
    }
    lassign [dict get $size $master] width height
    if {$orient in {W E FW FE}} {
        lassign [list $height $width] width height
    }
    return [list [expr {double($x) / $dbu + $width / 2.0}] [expr {double($y) / $dbu + $height / 2.0}]]
}

set die [expr {double($die_x) / $dbu}]
set corner [lindex [lsort -real -index 0 [lmap name [dict keys $place] {
    expr {[lindex [dict get $place $name] 0] eq "sg13g2_Corner" ? [concat [centre $name] $name] : [continue]}
}]] 0]
if {$corner eq ""} {
    stop "$def_file holds no pad ring corner"
}
set corner_size [lindex [dict get $size sg13g2_Corner] 0]
set edge_start [expr {[lindex $corner 0] + $corner_size / 2.0}]
set pitch [expr {($die - 2 * $edge_start) / 20.0}]
set bond_master [lindex [dict get $place IO_BOND_[lindex [lsearch -all -inline -not $pad_order(west) nc] 0]] 0]
lassign [dict get $size $bond_master] bond_width

# -----------------------------------------------------------------------------
# Pads by lead
# -----------------------------------------------------------------------------

set rows [dict create]
set outputs_by_side [dict create]
set inputs_by_side [dict create]
set io_supplies_by_side [dict create]
foreach side $lead_order {
    set lead [dict get $first_lead $side]
    dict set outputs_by_side $side {}
    dict set inputs_by_side $side 0
    dict set io_supplies_by_side $side {}
    foreach name $pad_order($side) {
        if {$name eq "nc"} {
            dict lappend rows $side [list $lead NC - - "no pad" - - -]
            incr lead
            continue
        }
        if {![dict exists $place $name] || ![dict exists $place IO_BOND_$name]} {
            stop "pad $name or its bond pad is not placed in $def_file"
        }
        set cell [lindex [dict get $place $name] 0]
        lassign [centre IO_BOND_$name] bond_x bond_y
        set base [string range $name 6 end]
        if {[regexp {^(vdd|vss|iovdd|iovss)_\d+$} $base -> kind]} {
            lassign [dict get $supplies $kind] port function
            if {$kind in {iovdd iovss}} {
                dict lappend io_supplies_by_side $side "[string toupper $kind] ($lead)"
            }
        } else {
            set port $base
            if {[regexp {^(.*)_(\d+)$} $base -> stem bit] && $stem in $vectors} {
                set port "$stem\[$bit\]"
            }
            set port "``$port``"
            if {[string match sg13g2_IOPadOut* $cell]} {
                set function output
                dict lappend outputs_by_side $side $port
            } else {
                set function input
                dict incr inputs_by_side $side
            }
        }
        dict lappend rows $side [list $lead "``$name``" $port $cell $function \
            [format %.2f $bond_x] [format %.2f $bond_y] $bond_layer]
        incr lead
    }
}

# -----------------------------------------------------------------------------
# Document
# -----------------------------------------------------------------------------

# One row of a table, with each field padded to its column.
proc row {widths fields} {
    set line ""
    foreach width $widths field $fields {
        append line [format "%-*s  " $width $field]
    }
    return [string trimright $line]
}

# A simple table, each column as wide as its widest field.
proc table {header body} {
    set widths [lmap field $header {string length $field}]
    foreach fields $body {
        set widths [lmap width $widths field $fields {expr {max($width, [string length $field])}}]
    }
    set rule [row $widths [lmap width $widths {string repeat = $width}]]
    set lines [list $rule [row $widths $header] $rule]
    foreach fields $body {
        lappend lines [row $widths $fields]
    }
    lappend lines $rule
    return $lines
}

# A paragraph broken into lines of at most 79 characters, with a hanging
# indent after the first.
proc wrap {paragraph {first ""} {indent ""}} {
    set lines {}
    set prefix $first
    set line ""
    foreach word [split $paragraph " "] {
        if {$line ne "" && [string length $prefix$line] + [string length $word] + 1 > 79} {
            lappend lines $prefix$line
            set prefix $indent
            set line $word
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " $word"
        }
    }
    lappend lines $prefix$line
    return $lines
}

proc title {text} {
    return [list $text [string repeat = [string length $text]] ""]
}

set bond_inset [expr {$die - [lindex [centre IO_BOND_u_pad_host_clk] 1]}]
set text {}
lappend text ".."
lappend text "   -----------------------------------------------------------------------------"
lappend text "   pads.rst : pad list and bonding map of the QFN-80 package"
lappend text "   -----------------------------------------------------------------------------"
lappend text ""
lappend text "   Generated by scripts/pads_doc.tcl (make doc/pads.rst) from the pad order in"
lappend text "   flow/pads.tcl and the bond pads of the floorplan DEF. Edit the pad order,"
lappend text "   not this file."
lappend text ""
lappend text "=============================="
lappend text "Badlands-CSP pads and bonding"
lappend text "=============================="
lappend text ""
lappend text {*}[title "1. Package and bond pads"]
lappend text "The chip has 75 pads in one ring and is bonded to 75 of the 80 leads of a"
lappend text "QFN-80 package with 20 leads a side. Leads are numbered counterclockwise seen"
lappend text "from the top, from lead 1 at the north end of the west side. Each pad is bonded"
lappend text "to its own lead on the same side, and the five leads marked NC have no pad."
lappend text "Signal inputs use the kit's sg13g2_IOPadIn, and outputs its 16 mA output pad,"
lappend text "sg13g2_IOPadOut16mA, which drives the 10 pF board load."
lappend text ""
lappend text [format "Every side is divided into 20 lead slots at a pitch of %.2f um between the" $pitch]
lappend text "pad ring corners, and each pad is centred on the slot of its lead, rounded to"
lappend text [format "1 um. The bond pad pitch is therefore %.2f um on every side. Bond pads are" $pitch]
lappend text [format "%.0f um squares on %s, centred on their pad and %.2f um inside the die" $bond_width $bond_layer $bond_inset]
lappend text [format "edge. The die is %.0f um square, with the origin at its south-west corner." $die]
lappend text ""

lappend text {*}[title "2. Pad order"]
lappend text "Each side holds the pads below, listed in lead order."
lappend text ""
set order_rows {}
foreach side $lead_order {
    set first [dict get $first_lead $side]
    set names [lmap fields [dict get $rows $side] {
        expr {[lindex $fields 1] eq "NC" ? "NC" : [string map {`` {}} [lindex $fields 2]]}
    }]
    lappend order_rows [list [dict get $side_names $side] "$first to [expr {$first + 19}]" [join $names {, }]]
}
foreach fields $order_rows {
    lassign $fields side leads names
    lappend text {*}[wrap "$side side, leads $leads: $names."] ""
}

lappend text {*}[title "3. Simultaneously switching outputs"]
lappend text "The I/O supply rails run through every pad and corner of the ring, so the four"
lappend text "IOVDD and IOVSS pairs share the output current. The table below counts the"
lappend text "outputs on each side against the I/O supply pair of that side, which carries"
lappend text "most of their switching current."
lappend text ""
set sso_rows {}
foreach side $lead_order {
    lappend sso_rows [list [dict get $side_names $side] [join [dict get $io_supplies_by_side $side] {, }] \
        [llength [dict get $outputs_by_side $side]] [dict get $inputs_by_side $side]]
}
lappend text {*}[table {Side "I/O supply pair (lead)" Outputs Inputs} $sso_rows]
lappend text ""
foreach side $lead_order {
    set outputs [dict get $outputs_by_side $side]
    if {[llength $outputs]} {
        lappend text {*}[wrap "[dict get $side_names $side]: [join $outputs {, }]." "* " "  "]
    }
}
lappend text ""

set section 3
foreach side $lead_order {
    incr section
    lappend text {*}[title "$section. [dict get $side_names $side] side"]
    lappend text "The leads of the $side side and their bond pads are listed below in lead order."
    lappend text ""
    lappend text {*}[table \
        {Lead Pad "Port or supply" Cell Function "x (um)" "y (um)" Layer} [dict get $rows $side]]
    lappend text ""
}

set out [open $out_file w]
puts -nonewline $out [join $text \n]
close $out
