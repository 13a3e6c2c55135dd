# -----------------------------------------------------------------------------
# badlands_test.toml : sign-off of release 1.4, the memory test
# -----------------------------------------------------------------------------

# The function of release 1.3 with a memory test of the twelve SRAMs, from
# the patches of eco/, eco_lp/, eco_metal/ and eco_test/ applied in turn to
# copies in build/test/src, at 9.7 ns. It is synthesized and laid out anew on
# the floorplan of 1.0 with spare cell groups, and signed off in the
# functional mode and in the scan shift and capture modes. The locked limits
# and the settings of 1.2 are repeated here, because an included
# configuration's design and files cannot be set again.

include = "signoff/badlands.limits.toml"
design  = "build/test/design.json"
name    = "badlands_test"
patience = 3

[files]
synth = "build/test/synth/badlands.synth.v"
def   = "build/test/flow/results/6_final.def"
gds   = "build/test/flow/results/badlands.gds"

# ----------------------------------------------------------------------------
# Cell views: the kit's cells with its pads and bond pads
# ----------------------------------------------------------------------------

[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# ----------------------------------------------------------------------------
# Corners: the pads' Liberty beside the kit's cells
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/badlands_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/badlands_test_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/badlands_capture.sdc"]

# The capture mode runs every domain on the core_clk pad at the tester's
# period, with the uncertainty of the shift mode.
[[timing.clock]]
name           = "core_clk"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The bench plants memory faults through the project's own SRAM models, which
# behave as the kit's with no fault named.
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/sram_models.v"

[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = "tb/sram_models.v"

# ----------------------------------------------------------------------------
# Ports outside the specification's interface budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [1.0, 2.0]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [2.0, 20.0]
output_ns = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Output pads on the board load
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_host_tx_data_*/pad", "u_pad_host_tx_valid/pad", "u_pad_host_rx_ready/pad",
          "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "the output pads drive the 10 pF board load, above their Liberty limit of 2.1 pF but inside their delay tables, which reach 15 pF"

# ----------------------------------------------------------------------------
# Clock gate monitor bench
# ----------------------------------------------------------------------------

# The chip bench stays at the ports. This bench is the same with a monitor
# bound into the kit's clock gate cell, which judges each gate closed in the
# idle windows of the specification and open where activity is required.
# It finds the three gates of release 1.1 by name and leaves the gates of
# 1.2 and of the memory test alone.
[[extra_bench]]
top      = "badlands_tb"
files    = ["build/test/src/tb/badlands_tb.sv", "tb/gate_watch.sv"]
plusargs = ["+test=workload", "+test=gating", "+test=backpressure +seed=2"]

# ----------------------------------------------------------------------------
# Scan inserted by the layout flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flip-flop for its scan twin and stitches two chains by place, after synthesis"

[[allow]]
what   = "latch"
names  = ["u_scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another, added by the scan stitching"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_command.soft_reset_q"]
modes  = ["func"]
reason = "the pad reset and the soft resets assert asynchronously and are released through a two-stage reset_sync in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers while shifting and holds the soft resets off, so rst_n reaches every reset pin directly; the tester drives it on core_clk like its other inputs, and its recovery and removal are timed in this mode"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture"]
reason = "test_mode bypasses the reset synchronizers in a capture cycle as in shift and holds the soft resets off, so rst_n reaches every reset pin directly; the tester drives it on core_clk like its other inputs, and its recovery and removal are timed in this mode"

[[crossing]]
scheme = "synchroniser"
from   = ["sweep_trig"]
to     = ["u_core.u_adc.u_trig_sync.chain"]
reason = "the trigger pad is asynchronous and enters the adc_clk domain through a two-stage sync_cell"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_adc.u_fifo.wr_gray", "u_core.u_adc.u_fifo.rd_gray",
          "u_core.u_host.u_rx_fifo.wr_gray", "u_core.u_host.u_rx_fifo.rd_gray",
          "u_core.u_host.u_tx_fifo.wr_gray", "u_core.u_host.u_tx_fifo.rd_gray"]
reason = "Gray-coded pointers of the three asynchronous FIFOs, each bit through a two-stage sync_cell"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_adc.overflow_adc"]
reason = "sticky ADC overflow flag, read in the core domain through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_adc.u_fifo.words", "u_core.u_host.u_rx_fifo.words", "u_core.u_host.u_tx_fifo.words"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# The core supply enters only at the six VDD and six VSS pads, each over the
# strap that joins it to the core ring, one point per pad. The lines are
# printed by scripts/power_sources.tcl (make power-sources-test) from the
# final database in build/test, and must be printed again whenever that
# layout is built anew.
[power]
sources.VDD = [["TopMetal2", 300.75, 1796.14], ["TopMetal2", 1548.00, 2924.25], ["TopMetal2", 2924.25, 894.14],
               ["TopMetal2", 2924.25, 655.64], ["TopMetal2", 1548.00, 300.75], ["TopMetal2", 2323.00, 300.75]]
sources.VSS = [["TopMetal2", 310.00, 1561.89], ["TopMetal1", 1398.08, 2915.00], ["TopMetal2", 2915.00, 773.89],
               ["TopMetal2", 2915.00, 496.39], ["TopMetal1", 1791.58, 310.00], ["TopMetal1", 2463.58, 310.00]]

# ----------------------------------------------------------------------------
# Goals of the release
# ----------------------------------------------------------------------------

# Power on sign-off's functional workload at the typical corner with the
# memory test idle, the goal of release 1.2, with the spare flip-flops'
# clock pins counted.
[[goal]]
figure = "power_mw"
max    = 30.50
