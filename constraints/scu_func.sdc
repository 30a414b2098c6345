# =============================================================================
# scu_func.sdc        Functional mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 8.0 [get_ports clk_core]

# clk_axi is the top level's divide-by-two of clk_core with aligned rising
# edges. It is declared on its own port with the first edge at 0 and no clock
# groups, so every crossing is timed as one clk_core cycle.
create_clock -name clk_axi -period 16.0 -waveform {0 8.0} [get_ports clk_axi]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Test pins
# -----------------------------------------------------------------------------

# Scan shift and the reset bypass are off in functional use, so the scan
# multiplexers, the forced-open clock gates and the raw reset paths are
# left out of functional timing.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Outside drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# The budgets and the reset bounds below are derived in the Stonefly-SCU
# specification, section 16.4, Port budgets.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set axi_clock  [at_mean_arrival clk_axi]

# Core ports
set core_inputs [get_ports {
    core*_req_valid core*_req_addr[*] core*_req_op[*] core*_req_id[*]
    core*_snp_ready core*_rsp_valid core*_rsp_status[*]
    core*_wd_valid core*_wd_data[*] core*_wd_last core*_wd_void core*_rd_ready
}]
set core_outputs [get_ports {
    core*_req_ready core*_snp_valid core*_snp_addr[*] core*_snp_op[*]
    core*_rsp_ready core*_wd_ready core*_rd_valid core*_rd_data[*]
    core*_rd_last core*_rd_id[*] core*_rd_state[*] core*_rd_nodata
}]
set_input_delay  {*}$core_clock -max 3.20 $core_inputs
set_input_delay  {*}$core_clock -min 0.00 $core_inputs
set_output_delay {*}$core_clock -max 3.20 $core_outputs
set_output_delay {*}$core_clock -min 0.00 $core_outputs

# Memory link
set memory_inputs [get_ports {
    mem_req_credit mem_wd_credit mem_rd_valid mem_rd_data[*] mem_rd_last mem_rd_tag[*]
}]
set memory_outputs [get_ports {
    mem_req_valid mem_req_addr[*] mem_req_write mem_req_tag[*]
    mem_wd_valid mem_wd_data[*] mem_wd_last mem_rd_credit
}]
set_input_delay  {*}$core_clock -max 3.60 $memory_inputs
set_input_delay  {*}$core_clock -min 0.00 $memory_inputs
set_output_delay {*}$core_clock -max 3.60 $memory_outputs
set_output_delay {*}$core_clock -min 0.00 $memory_outputs

# AXI4-Lite and error interrupt
set axi_inputs [get_ports {
    axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready
    axi_araddr[*] axi_arvalid axi_rready
}]
set axi_outputs [get_ports {
    axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready
    axi_rdata[*] axi_rresp[*] axi_rvalid irq_err
}]
set_input_delay  {*}$axi_clock -max 8.00 $axi_inputs
set_input_delay  {*}$axi_clock -min 0.00 $axi_inputs
set_output_delay {*}$axi_clock -max 8.00 $axi_outputs
set_output_delay {*}$axi_clock -min 0.00 $axi_outputs

# Scan ports, chains 0 to 14 on clk_core and chain 15 on clk_axi
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_clock -max 3.20 [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_clock -min 0.00 [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_clock -max 3.20 $core_scan_in
set_input_delay  {*}$core_clock -min 0.00 $core_scan_in
set_output_delay {*}$core_clock -max 3.20 $core_scan_out
set_output_delay {*}$core_clock -min 0.00 $core_scan_out
set_input_delay  {*}$axi_clock  -max 6.40 [get_ports {scan_in[15]}]
set_input_delay  {*}$axi_clock  -min 0.00 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_clock  -max 6.40 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_clock  -min 0.00 [get_ports {scan_out[15]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets enter two-stage synchronizers in their own domains. They get
# the port budget of other inputs, and the path into each synchronizer is
# bounded to one cycle of its own clock less setup uncertainty. rst_axi_n
# is sampled only by clk_axi flops, so its bound is a clk_axi cycle.
# Hold is not checked, because the synchronizer retimes the change.
set_input_delay  {*}$core_clock -max 3.20 [get_ports rst_core_n]
set_input_delay  {*}$core_clock -min 0.00 [get_ports rst_core_n]
set_input_delay  {*}$axi_clock  -max 6.40 [get_ports rst_axi_n]
set_input_delay  {*}$axi_clock  -min 0.00 [get_ports rst_axi_n]
set_max_delay 7.74 -ignore_clock_latency -from [get_ports rst_core_n]
# Same reason as the bound above.
set_max_delay 15.74 -ignore_clock_latency -from [get_ports rst_axi_n]
# Same reason as the bounds above.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
