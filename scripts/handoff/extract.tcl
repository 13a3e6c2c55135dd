# -----------------------------------------------------------------------------
# extract.tcl : parasitics of the final DEF for every corner
# -----------------------------------------------------------------------------

foreach name {DEF LEFS RCX_RULES CORNER_SCALES TOP OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 2
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The technology LEF gives a resistance for Cont alone. The other cuts take
# the values that sign-off's extraction sets, so that the files equal its own.
foreach {layer ohms} {
    Cont     22.0
    Via1     20.0
    Via2     20.0
    Via3     20.0
    Via4     20.0
    TopVia1   4.0
    TopVia2   2.2
} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Nominal extraction, then the corner files
# The kit's rules hold one nominal model. Each corner's file is the nominal
# one with its capacitance unit scaled, which is how sign-off derives max and
# min RC from these rules.
define_process_corner -ext_model_index 0 nominal

proc write_corner_spefs {folder} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    file mkdir $folder
    set nominal [file join $folder nominal.spef]
    write_spef $nominal

    set handle [open $nominal]
    set text [read $handle]
    close $handle
    dict for {corner scale} $::env(CORNER_SCALES) {
        set unit_count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
        if {$unit_count != 1} {
            puts "FAIL: $nominal has no line *C_UNIT 1 PF to scale"
            exit 2
        }
        set handle [open [file join $folder $::env(TOP)_$corner.spef] w]
        puts -nonewline $handle $scaled
        close $handle
    }
    file delete $nominal
}

write_corner_spefs $::env(OUT)
