# ============================================================================
# xcc_common.sdc : clocks, port budgets and exceptions of xcc
# ============================================================================

source /opt/signoff/sdc.tcl

# Periods in ps, functional unless a mode file sets them
if {![info exists core_period]} {
    set core_period 1034.3
}
if {![info exists ring_period]} {
    set ring_period 5000.0
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 31 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

# ============================================================================
# Drivers and loads
# ============================================================================

# A timing view leaves the drivers out, since the model would count the
# clock port's driver into every arc.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ============================================================================
# Mode
# ============================================================================

# The flow reads this file alone and leaves scan_en free, so that shift
# paths get hold repair too.
if {[info exists scan_en_held]} {
    # The test controller holds scan_en low in func and high in shift.
    set_case_analysis $scan_en_held [get_ports scan_en]
}

# ============================================================================
# core_clk interfaces
# ============================================================================

set core_arrival [at_mean_arrival core_clk]

# receive ports, west edge
set rx_inputs  [get_ports {rx*_req_valid rx*_req_data*}]
set rx_outputs [get_ports {rx*_req_ready rx*_rsp_valid rx*_rsp_data*}]
set_input_delay  {*}$core_arrival -max [expr {0.42 * $core_period}] $rx_inputs
set_input_delay  {*}$core_arrival -min 0 $rx_inputs
set_output_delay {*}$core_arrival -max [expr {0.40 * $core_period}] $rx_outputs
set_output_delay {*}$core_arrival -min 0 $rx_outputs

# transmit ports, east edge
set tx_inputs  [get_ports {tx*_req_valid tx*_req_data*}]
set tx_outputs [get_ports {tx*_req_ready tx*_rsp_valid tx*_rsp_data*}]
set_input_delay  {*}$core_arrival -max [expr {0.45 * $core_period}] $tx_inputs
set_input_delay  {*}$core_arrival -min 0 $tx_inputs
set_output_delay {*}$core_arrival -max [expr {0.45 * $core_period}] $tx_outputs
set_output_delay {*}$core_arrival -min 0 $tx_outputs

# DMA bus, north edge
set dma_inputs  [get_ports {dma_mreq_ready dma_evict_ready dma_fill_val dma_fill_data* dma_fill_tag*}]
set dma_outputs [get_ports {dma_mreq_valid dma_mreq_data* dma_evict_valid dma_evict_data* dma_fill_ret}]
set_input_delay  {*}$core_arrival -max [expr {0.50 * $core_period}] $dma_inputs
set_input_delay  {*}$core_arrival -min 0 $dma_inputs
set_output_delay {*}$core_arrival -max [expr {0.50 * $core_period}] $dma_outputs
set_output_delay {*}$core_arrival -min 0 $dma_outputs

# abort queue, reset and core scan chains, south edge. scan_en is timed on
# core_clk alone; its paths into ring_clk fall under the crossing bound.
set core_south_inputs  [get_ports {abt_ready core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2]
                                   scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
                                   scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_south_outputs [get_ports {abt_valid abt_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                   scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                   scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_arrival -max [expr {0.40 * $core_period}] $core_south_inputs
set_input_delay  {*}$core_arrival -min 0 $core_south_inputs
set_output_delay {*}$core_arrival -max [expr {0.40 * $core_period}] $core_south_outputs
set_output_delay {*}$core_arrival -min 0 $core_south_outputs

# ============================================================================
# ring_clk interfaces
# ============================================================================

set ring_arrival [at_mean_arrival ring_clk]

# ring link, ring reset and the ring scan chain, south edge
set ring_inputs  [get_ports {ring_in_data* ring_in_bop ring_in_eop ring_in_val ring_out_ret ring_rst_n
                             scan_in[15]}]
set ring_outputs [get_ports {ring_in_ret ring_out_data* ring_out_bop ring_out_eop ring_out_val scan_out[15]}]
set_input_delay  {*}$ring_arrival -max [expr {0.40 * $ring_period}] $ring_inputs
set_input_delay  {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max [expr {0.40 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# ============================================================================
# Crossings between ring_clk and core_clk
# ============================================================================

# Ring commands and their answers cross as a toggle through a two-flop
# synchronizer, with the data held stable until the toggle is seen. Each
# crossing path is bounded by one core period, well inside the synchronizer's
# two destination cycles, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The same bound holds from the core to the ring, where the reset and the
# answer toggle are synchronized into ring_clk.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs carry 10% on both
# sides at the slow and fast corners, and their setup checks 10% more.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells
