# -----------------------------------------------------------------------------
# pads.tcl : pad order of each side and its package lead
# -----------------------------------------------------------------------------

# Each side lists its pads in the order of the package leads, which run
# counterclockwise from lead 1 at the north end of the west side. A side holds
# 20 leads, and a lead named nc has no pad.

set pad_sides {west south east north}

set pad_order(west) {
    u_pad_iovdd_0
    u_pad_adc_ovr
    u_pad_adc_data_13
    u_pad_adc_data_12
    u_pad_adc_data_11
    u_pad_adc_data_10
    u_pad_adc_data_9
    u_pad_adc_data_8
    u_pad_vdd_0
    u_pad_adc_clk
    u_pad_vss_0
    u_pad_adc_data_7
    u_pad_adc_data_6
    u_pad_adc_data_5
    u_pad_adc_data_4
    u_pad_adc_data_3
    u_pad_adc_data_2
    u_pad_adc_data_1
    u_pad_adc_data_0
    u_pad_iovss_0
}

set pad_order(south) {
    nc
    nc
    u_pad_iovdd_3
    u_pad_test_mode
    u_pad_scan_en
    u_pad_scan_in_0
    u_pad_scan_in_1
    u_pad_rst_n
    u_pad_sweep_trig
    u_pad_vdd_4
    u_pad_core_clk
    u_pad_vss_4
    u_pad_irq
    u_pad_scan_out_0
    u_pad_scan_out_1
    u_pad_vdd_5
    u_pad_vss_5
    u_pad_iovss_3
    nc
    nc
}

set pad_order(east) {
    nc
    u_pad_vss_3
    u_pad_vdd_3
    u_pad_vss_2
    u_pad_vdd_2
    u_pad_iovss_2
    u_pad_iovdd_2
    u_pad_host_tx_data_0
    u_pad_host_tx_data_1
    u_pad_host_tx_data_2
    u_pad_host_tx_data_3
    u_pad_host_tx_data_4
    u_pad_host_tx_data_5
    u_pad_host_tx_data_6
    u_pad_host_tx_data_7
    u_pad_host_tx_data_8
    u_pad_host_tx_data_9
    u_pad_host_tx_data_10
    u_pad_host_tx_data_11
    u_pad_host_tx_data_12
}

set pad_order(north) {
    u_pad_host_clk
    u_pad_host_tx_data_13
    u_pad_host_tx_data_14
    u_pad_host_tx_data_15
    u_pad_host_tx_valid
    u_pad_host_tx_ready
    u_pad_iovdd_1
    u_pad_iovss_1
    u_pad_host_rx_ready
    u_pad_host_rx_valid
    u_pad_vdd_1
    u_pad_vss_1
    u_pad_host_rx_data_7
    u_pad_host_rx_data_6
    u_pad_host_rx_data_5
    u_pad_host_rx_data_4
    u_pad_host_rx_data_3
    u_pad_host_rx_data_2
    u_pad_host_rx_data_1
    u_pad_host_rx_data_0
}
