# ---------------------------------------------------------------------------
# mxu_top_func.sdc
# Engine constraints in functional mode
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================

# The 1.1 GHz grade sets its clk period in CLK_PERIOD_PS
set clk_period 1000
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}

create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name aclk -period 2000 [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ===========================================================================
# Mode
# ===========================================================================

# Functional mode holds scan_en and test_mode at 0, which closes every scan
# multiplexer and the tiles' reset register bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ===========================================================================
# Drivers, loads and derates
# ===========================================================================

set_load 4 [all_outputs]
set_load 8 [get_ports {res_valid res_last res_data[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own arcs take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ===========================================================================
# Port budgets
# ===========================================================================

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# ---------------------------------------------------------------------------
# clk: weight stream
# ---------------------------------------------------------------------------

set weight_inputs [get_ports {wt_valid wt_data[*]}]
set_input_delay  {*}$clk_outside -max 450 $weight_inputs
set_input_delay  {*}$clk_outside -min 0   $weight_inputs
set_output_delay {*}$clk_outside -max 450 [get_ports wt_ready]
set_output_delay {*}$clk_outside -min 0   [get_ports wt_ready]

# ---------------------------------------------------------------------------
# clk: activation stream
# ---------------------------------------------------------------------------

set activation_inputs [get_ports {act_valid act_data[*]}]
set_input_delay  {*}$clk_outside -max 450 $activation_inputs
set_input_delay  {*}$clk_outside -min 0   $activation_inputs
set_output_delay {*}$clk_outside -max 450 [get_ports act_ready]
set_output_delay {*}$clk_outside -min 0   [get_ports act_ready]

# ---------------------------------------------------------------------------
# clk: result stream
# ---------------------------------------------------------------------------

set result_outputs [get_ports {res_valid res_last res_data[*]}]
set_input_delay  {*}$clk_outside -max 500 [get_ports res_ready]
set_input_delay  {*}$clk_outside -min 0   [get_ports res_ready]
set_output_delay {*}$clk_outside -max 500 $result_outputs
set_output_delay {*}$clk_outside -min 0   $result_outputs

# ---------------------------------------------------------------------------
# aclk: AXI4-Lite and interrupt
# ---------------------------------------------------------------------------

set axi_inputs [get_ports {
  s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*]
  s_axi_wvalid  s_axi_wdata[*]  s_axi_wstrb[*]
  s_axi_bready
  s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*]
  s_axi_rready
}]
set axi_outputs [get_ports {
  s_axi_awready s_axi_wready
  s_axi_bvalid  s_axi_bresp[*]
  s_axi_arready
  s_axi_rvalid  s_axi_rdata[*] s_axi_rresp[*]
  irq
}]
set_input_delay  {*}$aclk_outside -max 900 $axi_inputs
set_input_delay  {*}$aclk_outside -min 0   $axi_inputs
set_output_delay {*}$aclk_outside -max 900 $axi_outputs
set_output_delay {*}$aclk_outside -min 0   $axi_outputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# Chains 0 to 8 shift on clk and chain 9 on aclk. In this mode the ports
# carry no function, but their paths exist, so they get 30% of the period as
# in shift mode rather than being left open.
set clk_scan_inputs [get_ports {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8]
}]
set clk_scan_outputs [get_ports {
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8]
}]
set clk_scan_max [expr {round(0.3 * $clk_period)}]
set_input_delay  {*}$clk_outside  -max $clk_scan_max $clk_scan_inputs
set_input_delay  {*}$clk_outside  -min 0   $clk_scan_inputs
set_output_delay {*}$clk_outside  -max $clk_scan_max $clk_scan_outputs
set_output_delay {*}$clk_outside  -min 0   $clk_scan_outputs
set_input_delay  {*}$aclk_outside -max 600 [get_ports {scan_in[9]}]
set_input_delay  {*}$aclk_outside -min 0   [get_ports {scan_in[9]}]
set_output_delay {*}$aclk_outside -max 600 [get_ports {scan_out[9]}]
set_output_delay {*}$aclk_outside -min 0   [get_ports {scan_out[9]}]

# ===========================================================================
# Clock crossings
# ===========================================================================

# clk and aclk are asynchronous. Levels and toggles cross through two-stage
# synchronizers, and the job fields are held stable from the request toggle
# until the clk side has copied them. One clk period bounds the spread of the
# crossing wires, which keeps it below the synchronizer's two cycles, and a
# hold check between unrelated clocks has no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks aclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks aclk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]

# ===========================================================================
# Reset inputs
# ===========================================================================

# rst_n and aresetn are asynchronous. Each enters its domain through a
# two-stage synchronizer, and aresetn also gates the AXI4-Lite valid and
# ready outputs directly, so the bound covers the synchronizers' first
# stages and those port gates. They have no hold relation to either clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
