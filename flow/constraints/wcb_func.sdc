# ------------------------------------------------------------------------
# wcb_func.sdc    Functional-mode constraints of the write-combining buffer
# ------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------
# Functional mode: both scan controls are held low, so the scan muxes pass clk_core and clk_ctl.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# ------------------------------------------------------------------------
# clk_core
# ------------------------------------------------------------------------
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ------------------------------------------------------------------------
# clk_ctl and its forwarded copy
# ------------------------------------------------------------------------
# The divider flop toggles on the clk_core pin; the clock is defined on the buffer after it.
set divider_output [get_pins -hierarchical u_clock_reset.u_divider.u_clock_buffer/Y]
create_generated_clock -name clk_ctl -source [get_ports clk_core] -divide_by 2 $divider_output
set_clock_uncertainty -setup 60 [get_clocks clk_ctl]
set_clock_uncertainty -hold  8  [get_clocks clk_ctl]

# clk_ctl_out clocks the AXI4-Lite master, so the ctl_ budgets count from this port.
create_generated_clock -name clk_ctl_out -source $divider_output -master_clock clk_ctl -divide_by 1 [get_ports clk_ctl_out]
set_clock_uncertainty -setup 60 [get_clocks clk_ctl_out]
set_clock_uncertainty -hold  8  [get_clocks clk_ctl_out]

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
# Port groups
# ------------------------------------------------------------------------
set west_inputs  [get_ports {wst_valid wst_data* wst_mask* wst_address* wst_stream*}]
set west_outputs [get_ports wst_ready]
set east_inputs  [get_ports {d2h_req_credit d2h_rsp_credit d2h_data_credit h2d_snp_valid h2d_snp_opcode* h2d_snp_address* h2d_snp_uqid* h2d_rsp_valid h2d_rsp_opcode* h2d_rsp_cqid* h2d_rsp_uqid* h2d_data_valid h2d_data_cqid* h2d_data_payload*}]
set east_outputs [get_ports {d2h_req_valid d2h_req_opcode* d2h_req_address* d2h_req_cqid* d2h_rsp_valid d2h_rsp_opcode* d2h_rsp_uqid* d2h_data_valid d2h_data_uqid* d2h_data_bogus d2h_data_payload* h2d_snp_credit h2d_rsp_credit h2d_data_credit}]
set ctl_inputs   [get_ports {ctl_awvalid ctl_awaddr* ctl_wvalid ctl_wdata* ctl_wstrb* ctl_bready ctl_arvalid ctl_araddr* ctl_rready}]
set ctl_outputs  [get_ports {ctl_awready ctl_wready ctl_bvalid ctl_bresp* ctl_arready ctl_rvalid ctl_rdata* ctl_rresp*}]

# ------------------------------------------------------------------------
# West and east interfaces, against the mean clk_core arrival
# ------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 400 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 450 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

set_input_delay  {*}$core_outside -max 550 $east_inputs
set_input_delay  {*}$core_outside -min 0   $east_inputs
set_output_delay {*}$core_outside -max 550 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# ------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------
# scan_in is read only in shift mode, and scan_out follows the last register of its
# chain. Both get half a cycle against clk_core so that they stay timed in this mode.
set_input_delay  {*}$core_outside -max 500 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_in*]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out*]

# ------------------------------------------------------------------------
# AXI4-Lite interface, against the forwarded clock
# ------------------------------------------------------------------------
set_input_delay  -clock clk_ctl_out -max 1000 $ctl_inputs
set_input_delay  -clock clk_ctl_out -min 0    $ctl_inputs
set_output_delay -clock clk_ctl_out -max 1000 $ctl_outputs
set_output_delay -clock clk_ctl_out -min 0    $ctl_outputs

# ------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------
# Both resets enter through synchronisers, so only a bound on the wire to their first stage is kept.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ctl_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ctl_n}]
