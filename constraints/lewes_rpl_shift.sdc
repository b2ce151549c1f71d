# ==========================================================================
# lewes_rpl_shift.sdc  Top level, scan shift mode (ps, fF)
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Shift mode: scan outputs open
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan flops on their SI inputs and every clock gate open
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only, so their arcs carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets against the mean clock arrival, as shares of the period
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# Fabric ports
set fabric_inputs  [get_ports {fab*_valid fab*_flit[*] fab*_protocol[*] fab*_vc[*]}]
set fabric_outputs [get_ports {fab*_ready}]
set_input_delay  {*}$core_outside -max 5000 $fabric_inputs
set_input_delay  {*}$core_outside -min 0   $fabric_inputs
set_output_delay {*}$core_outside -max 5000 $fabric_outputs
set_output_delay {*}$core_outside -min 0   $fabric_outputs

# Adapter ports
set adapter_inputs  [get_ports {adp*_tx_ready adp*_sb_valid adp*_sb_data[*]}]
set adapter_outputs [get_ports {adp*_tx_valid adp*_tx_flit[*] adp*_tx_seq[*] adp*_tx_replay adp*_sb_ready}]
set_input_delay  {*}$core_outside -max 4000 $adapter_inputs
set_input_delay  {*}$core_outside -min 0   $adapter_inputs
set_output_delay {*}$core_outside -max 4000 $adapter_outputs
set_output_delay {*}$core_outside -min 0   $adapter_outputs

# Register port
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay  {*}$reg_outside -max 4500 $register_inputs
set_input_delay  {*}$reg_outside -min 0    $register_inputs
set_output_delay {*}$reg_outside -max 4500 $register_outputs
set_output_delay {*}$reg_outside -min 0    $register_outputs

# Test port, core_clk chains 0 to 10
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay  {*}$core_outside -max 4500 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 4500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs

# Test port, reg_clk chain 11. Chain 11 holds the reg_clk registers, so it
# shifts on reg_clk and its ports count from that clock.
set_input_delay  {*}$reg_outside -max 4500 [get_ports {scan_in[11]}]
set_input_delay  {*}$reg_outside -min 0    [get_ports {scan_in[11]}]
set_output_delay {*}$reg_outside -max 4500 [get_ports {scan_out[11]}]
set_output_delay {*}$reg_outside -min 0    [get_ports {scan_out[11]}]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# Both resets are asynchronous and reach only the first stages of reset_sync.
# The asynchronous set of the register port's core_down pair, which
# core_rst_n drives in func, is held off by scan_mode here. The input delays
# only clock the ports. core_rst_n counts from the clock's
# edge rather than the mean register, so that its bounds hold the data path
# from the port alone.
set_input_delay -clock core_clk 0    [get_ports core_rst_n]
set_input_delay {*}$reg_outside 4500 [get_ports reg_rst_n]

# core_rst_n is bounded to one core_clk period in place of the clocked check
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# The path into a partition's reset_sync is split at the partition pin. The
# partition holds 3300 ps from its pin to the first stage, so the top holds
# the rest of the period from its port to the pin. In a flat netlist the pin
# is no endpoint, and the whole path keeps the period.
if {![get_property [get_cells u_link0] is_hierarchical]} {
  set_max_delay 6700 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_link*/core_rst_n]
}

# reg_rst_n is bounded to one reg_clk period in place of the clocked check
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
# No hold relation exists for an asynchronous input
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# --------------------------------------------------------------------------
# Crossings between reg_clk and core_clk
# --------------------------------------------------------------------------

# reg_clk and core_clk have no phase relation. Every path between them ends
# on a sync_bit first stage, or carries register data that is held stable
# until its synchronized request or acknowledge arrives two or more cycles
# later. A bound of one period keeps that data ahead of its qualifier.

# Register side to core side
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Core side to register side
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
