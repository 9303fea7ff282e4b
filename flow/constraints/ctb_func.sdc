# ============================================================================
# ctb_func.sdc  Functional mode constraints of the tunnel bridge
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core clock, 1.0 GHz
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Ring clock, 100 MHz, asynchronous to the core clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM and register file macros have only a typical view, so their
# access time carries 10% both ways and their setup time 10% more.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only
set_timing_derate -late  -cell_check 1.10 $typical_only

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low, which selects D at every scan
# flop and leaves the clock gates to their functional enables. The flow sets
# scan_enable_free so that placement and repair see the shift paths as well.
set scan_enable_free [expr {[info exists ::scan_enable_free] && $::scan_enable_free}]
if {!$scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

# West edge, CXL link layer
set west_inputs  [get_ports -filter "direction == input"  cxl_*]
set west_outputs [get_ports -filter "direction == output" cxl_*]
set_input_delay  {*}$core_clock -max 400 $west_inputs
set_input_delay  {*}$core_clock -min 0   $west_inputs
set_output_delay {*}$core_clock -max 400 $west_outputs
set_output_delay {*}$core_clock -min 0   $west_outputs

# East edge, MAC client
set east_inputs  [get_ports -filter "direction == input"  mac_*]
set east_outputs [get_ports -filter "direction == output" mac_*]
set_input_delay  {*}$core_clock -max 500 $east_inputs
set_input_delay  {*}$core_clock -min 0   $east_inputs
set_output_delay {*}$core_clock -max 500 $east_outputs
set_output_delay {*}$core_clock -min 0   $east_outputs

# North to south pass-through
set_input_delay  {*}$core_clock -max 450 [get_ports pt_in*]
set_input_delay  {*}$core_clock -min 0   [get_ports pt_in*]
set_output_delay {*}$core_clock -max 450 [get_ports pt_out*]
set_output_delay {*}$core_clock -min 0   [get_ports pt_out*]

# Scan chains 0 to 14. With scan_en low the inputs reach only unselected scan
# inputs, and each output follows the last register of its chain.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_clock -max 400 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0   $core_scan_inputs
set_output_delay {*}$core_clock -max 400 $core_scan_outputs
set_output_delay {*}$core_clock -min 0   $core_scan_outputs

# With the enable left free in the flow, it is timed as a core input. It
# settles long before any capture, so its tree gets no hold repair.
if {$scan_enable_free} {
  set_input_delay {*}$core_clock 0 [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Ring clock interfaces
# ----------------------------------------------------------------------------

# South edge, register ring
set_input_delay  {*}$ring_clock -max 4000 [get_ports ring_in_*]
set_input_delay  {*}$ring_clock -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0    [get_ports ring_out_*]

# Scan chain 15
set_input_delay  {*}$ring_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The raw resets come from outside with no phase to either clock, and each is
# sampled only by the first stage of its own domain's reset synchronizer.
# Each is referred to its own domain's clock, so that the timer counts the
# first stage as constrained, and the bound, not the period, limits the wire.
# A hold check has no meaning here.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between the core and ring clocks
# ----------------------------------------------------------------------------

# The register access handshake crosses as request and acknowledge levels
# through two-register synchronizers, with its request and response words
# held stable while a level crosses. Each domain's synchronized reset crosses
# through a synchronizer too. The bound keeps every such path under one core
# clock period, so a word settles before the level that qualifies it, and a
# hold check has no meaning between unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
