# -----------------------------------------------------------------------------
# eqcheck_job.tcl : equivalence job of the layout netlist against the RTL
# -----------------------------------------------------------------------------

# eqcheck refuses paths through links: the caller gives real paths. The
# mode is replace, where every power-up of the layout must act as one of the
# RTL, or reset, where both start from rst_n held low.
lassign $argv work stages libs mode
if {$mode eq ""} {
    set mode replace
}

# -----------------------------------------------------------------------------
# Pads as buffers
# -----------------------------------------------------------------------------

# From their Liberty view eqcheck takes the pads for boxes, whose outputs are
# free. The scan enable must reach the scan flip-flops as a constant, so both
# designs read the pads as plain buffers instead, and the pad library is left
# out of the job.
set pads [open $work/in/pads.v w]
puts $pads "module sg13g2_IOPadIn (input pad, output p2c);\n  assign p2c = pad;\nendmodule"
foreach drive {4mA 16mA 30mA} {
    puts $pads "module sg13g2_IOPadOut$drive (output pad, input c2p);\n  assign pad = c2p;\nendmodule"
}
foreach supply {Vdd Vss IOVdd IOVss} {
    puts $pads "module sg13g2_IOPad$supply ();\nendmodule"
}
close $pads
set libs [lsearch -all -inline -not $libs *sg13g2_io_*]

# -----------------------------------------------------------------------------
# Netlist without the scan outputs
# -----------------------------------------------------------------------------

# The reference has no scan_out port, so the layout's copy turns it into a
# wire, and its pads take the constant that the RTL gives them.
set in [open $work/in/layout.v]
set text [read $in]
close $in
regsub {,\s*scan_out\s*\)} $text {)} text
regsub {\mscan_out\s*,\s*} $text {} text
regsub {output\s+(\[1:0\]\s*)scan_out\s*;} $text {wire \1scan_out;} text
regsub -all {(u_pad_scan_out_\d+\s*\(\s*\.c2p\()[^)]*\)} $text {\11'b0)} text
set out [open $work/in/layout_noscan.v w]
puts -nonewline $out $text
close $out

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

set quoted [lmap lib $libs {format "'%s'" $lib}]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes', 'in/pads.v'\]"
puts $job "  - \['in/layout_noscan.v', 'in/ref.v.boxes', 'in/pads.v'\]"
puts $job "verilog_design1_top: 'badlands'"
puts $job "verilog_design2_top: 'badlands'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: $mode"
if {$mode eq "reset"} {
    puts $job "reset: {rst_n: 0}"
    puts $job "reset_cycles: 4"
}
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'adc_clk', 'host_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['$stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck_run.log'"
close $job
