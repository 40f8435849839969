# ============================================================================
# shift.sdc : concentrator constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2  [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

create_clock -name bx_clk -period 40.0 [get_ports bx_clk]
set_clock_uncertainty -setup 1.2  [get_clocks bx_clk]
set_clock_uncertainty -hold  0.05 [get_clocks bx_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds scan enable high, and test mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# bx_clk interface: TDC hit ports, downlink and scan chain 4
# ----------------------------------------------------------------------------

set tdc_inputs  [get_ports {tdc_s*_l*_data[*] tdc_s*_l*_valid}]
set tdc_outputs [get_ports {tdc_s*_l*_ready}]
set dl_inputs   [get_ports {dl_frame[*]}]
set bx_outside  [at_mean_arrival bx_clk]

set_input_delay  {*}$bx_outside -max 8.7 $tdc_inputs
set_input_delay  {*}$bx_outside -min 0.0 $tdc_inputs
set_output_delay {*}$bx_outside -max 8.7 $tdc_outputs
set_output_delay {*}$bx_outside -min 0.0 $tdc_outputs

set_input_delay  {*}$bx_outside -max 12.5 $dl_inputs
set_input_delay  {*}$bx_outside -min 0.0  $dl_inputs

set_input_delay  {*}$bx_outside -max 10.0 [get_ports {scan_in[4]}]
set_input_delay  {*}$bx_outside -min 0.0  [get_ports {scan_in[4]}]
set_output_delay {*}$bx_outside -max 10.0 [get_ports {scan_out[4]}]
set_output_delay {*}$bx_outside -min 0.0  [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# core_clk interface: uplink and scan chains 0-3
# ----------------------------------------------------------------------------

set ul_inputs    [get_ports {ul_ready}]
set ul_outputs   [get_ports {ul_data[*] ul_valid}]
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 4.25 $ul_inputs
set_input_delay  {*}$core_outside -min 0.0  $ul_inputs
set_output_delay {*}$core_outside -max 4.25 $ul_outputs
set_output_delay {*}$core_outside -min 0.0  $ul_outputs

set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

set_input_delay  {*}$core_outside -max 10.0 $scan_core_inputs
set_input_delay  {*}$core_outside -min 0.0  $scan_core_inputs
set_output_delay {*}$core_outside -max 10.0 $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0  $scan_core_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

set async_inputs [get_ports {core_rst_n bx_rst_n}]

# With test mode high the resets drive every flop's reset pin directly.
# They are held steady through shift, so only a bound applies.
set_max_delay 8.51 -from $async_inputs
set_false_path -hold -from $async_inputs

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Chains stay inside one clock domain, so the only paths between the clocks
# are the functional crossings, bounded as in functional mode.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks bx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks bx_clk] -to [get_clocks core_clk]

# Core-to-crossing direction, bounded the same way
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bx_clk]
