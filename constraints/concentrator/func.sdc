# ============================================================================
# func.sdc : concentrator constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 8.51 [get_ports core_clk]
set_clock_uncertainty -setup 0.255 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05  [get_clocks core_clk]

create_clock -name bx_clk -period 24.95 [get_ports bx_clk]
set_clock_uncertainty -setup 0.75 [get_clocks bx_clk]
set_clock_uncertainty -hold  0.05 [get_clocks bx_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable and test mode are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# bx_clk interface: TDC hit ports and downlink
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

# ----------------------------------------------------------------------------
# core_clk interface: uplink
# ----------------------------------------------------------------------------

set ul_inputs    [get_ports {ul_ready}]
set ul_outputs   [get_ports {ul_data[*] ul_valid}]
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 4.25 $ul_inputs
set_input_delay  {*}$core_outside -min 0.0  $ul_inputs
set_output_delay {*}$core_outside -max 4.25 $ul_outputs
set_output_delay {*}$core_outside -min 0.0  $ul_outputs

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# Each chain ends on a flop of its own clock, so its output is timed against
# that clock at the core interface budget
set_output_delay {*}$bx_outside   -max 3.5 [get_ports {scan_out[4]}]
set_output_delay {*}$bx_outside   -min 0.0 [get_ports {scan_out[4]}]
set_output_delay {*}$core_outside -max 3.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

set async_inputs [get_ports {core_rst_n bx_rst_n scan_in[*]}]

# Resets reach only their synchronizers and the crossing FIFOs' reset pins,
# in the top and in each partition, and scan inputs only the first scan flop
# of each chain. Each is bounded
# by one core period instead of a clock relation, and has no hold check.
set_max_delay 8.51 -from $async_inputs
set_false_path -hold -from $async_inputs

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Every crossing between the clocks goes through a Gray-pointer FIFO or a
# two-stage synchronizer. The skew between bits of a pointer must stay under
# one core period, so each direction is bounded by that without latency.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks bx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks bx_clk] -to [get_clocks core_clk]

# Core-to-crossing direction, bounded the same way for the same reason
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bx_clk]
