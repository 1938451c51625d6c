# ------------------------------------------------------------------------
# wcb_shift.sdc    Scan-shift constraints of the write-combining buffer
# ------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------
# Shift mode: clk_scan drives both roots through the scan muxes and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# ------------------------------------------------------------------------
# clk_scan
# ------------------------------------------------------------------------
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 30 [get_clocks clk_scan]
set_clock_uncertainty -hold  8  [get_clocks clk_scan]

# The control root carries clk_scan to the forwarded clock port during shift.
create_generated_clock -name clk_ctl_out -source [get_ports clk_scan] -divide_by 1 [get_ports clk_ctl_out]
set_clock_uncertainty -setup 30 [get_clocks clk_ctl_out]
set_clock_uncertainty -hold  8  [get_clocks clk_ctl_out]

# ------------------------------------------------------------------------
# clk_core
# ------------------------------------------------------------------------
# The divider is clocked from the clk_core pin ahead of the scan mux, so it
# keeps clk_core in shift mode. Nothing else sees that clock here.
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so it carries twice the derate on its
# delays, and its setup and hold checks at every input are raised by 10%
# (50 ps to 55 ps). A cell-delay derate does not reach the checks.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_check -late  1.10 [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------
# Scan ports, against the mean clk_scan arrival
# ------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk_scan]

set_input_delay  {*}$scan_outside -max 4000 [get_ports scan_in*]
set_input_delay  {*}$scan_outside -min 0    [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0    [get_ports scan_out*]

# ------------------------------------------------------------------------
# Functional ports during shift
# ------------------------------------------------------------------------
# Every register shifts on clk_scan, so the functional ports are timed against it with the scan budget.
set functional_inputs  [get_ports {wst_valid wst_data* wst_mask* wst_address* wst_stream* d2h_req_credit d2h_rsp_credit d2h_data_credit h2d_snp_valid h2d_snp_opcode* h2d_snp_address* h2d_snp_uqid* h2d_rsp_valid h2d_rsp_opcode* h2d_rsp_cqid* h2d_rsp_uqid* h2d_data_valid h2d_data_cqid* h2d_data_payload* ctl_awvalid ctl_awaddr* ctl_wvalid ctl_wdata* ctl_wstrb* ctl_bready ctl_arvalid ctl_araddr* ctl_rready}]
set functional_outputs [get_ports {wst_ready d2h_req_valid d2h_req_opcode* d2h_req_address* d2h_req_cqid* d2h_rsp_valid d2h_rsp_opcode* d2h_rsp_uqid* d2h_data_valid d2h_data_uqid* d2h_data_bogus d2h_data_payload* h2d_snp_credit h2d_rsp_credit h2d_data_credit ctl_awready ctl_wready ctl_bvalid ctl_bresp* ctl_arready ctl_rvalid ctl_rdata* ctl_rresp*}]
set_input_delay  {*}$scan_outside -max 4000 $functional_inputs
set_input_delay  {*}$scan_outside -min 0    $functional_inputs
set_output_delay {*}$scan_outside -max 4000 $functional_outputs
set_output_delay {*}$scan_outside -min 0    $functional_outputs

# ------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------
# Both resets enter through synchronisers, so only a bound on the wire to their first stage is kept.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ctl_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ctl_n}]
