# -----------------------------------------------------------------------------
# cts_repair.tcl : timing repair, then power recovery on spare slack
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/cts_repair.tcl

# -----------------------------------------------------------------------------
# Power recovery
# -----------------------------------------------------------------------------

# Cells on paths with more setup slack than the margin are sized down. The
# margin keeps the slack that global routing and extraction take from the
# placed estimate, with room for the target at sign-off.
if {$::env(POWER_RECOVERY_PERCENT) > 0} {
    repair_timing -recover_power $::env(POWER_RECOVERY_PERCENT) -setup_margin $::env(POWER_RECOVERY_MARGIN)
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_worst_slack -max
    report_worst_slack -min
}
