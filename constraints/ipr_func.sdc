# ============================================================================
# ipr_func.sdc : functional mode constraints of ipr
# ============================================================================

# Units are those of the kit's Liberty: ps and fF.

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1157.4 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Register-port clock
# ----------------------------------------------------------------------------

create_clock -name cfg_clk -period 20000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8  [get_clocks cfg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode, so the clock gates and scan muxes
# pass functional data only.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ipr_common.tcl]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival cfg_clk]

# Coefficients in, west edge
set inputs [get_ports {coef_valid coef_header coef_data[*]}]
set_input_delay  {*}$core_clock -max 465 $inputs
set_input_delay  {*}$core_clock -min 0   $inputs
set_output_delay {*}$core_clock -max 465 [get_ports coef_ready]
set_output_delay {*}$core_clock -min 0   [get_ports coef_ready]

# Inter samples in, north edge
set inputs [get_ports {inter_valid inter_mb_start inter_pic_start inter_pic_id[*] inter_data[*]}]
set_input_delay  {*}$core_clock -max 580 $inputs
set_input_delay  {*}$core_clock -min 0   $inputs
set_output_delay {*}$core_clock -max 580 [get_ports inter_ready]
set_output_delay {*}$core_clock -min 0   [get_ports inter_ready]

# Reconstructed blocks out, east edge
set outputs [get_ports {recon_valid recon_block[*] recon_pic_start recon_mb_end recon_pic_end recon_data[*]}]
set_input_delay  {*}$core_clock -max 465 [get_ports recon_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports recon_ready]
set_output_delay {*}$core_clock -max 465 $outputs
set_output_delay {*}$core_clock -min 0   $outputs

# Register port, south edge
set inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$port_clock -max 9000 $inputs
set_input_delay  {*}$port_clock -min 0    $inputs
set_output_delay {*}$port_clock -max 9000 $outputs
set_output_delay {*}$port_clock -min 0    $outputs

# Scan ports, south edge. Chain 15 starts in the register-port domain and
# ends in the core, so its input is timed on cfg_clk.
set inputs [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
                       scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
                       scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay  {*}$core_clock -max 465 $inputs
set_input_delay  {*}$core_clock -min 0   $inputs
set_input_delay  {*}$port_clock -max 465 [get_ports {scan_in[15]}]
set_input_delay  {*}$port_clock -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$core_clock -max 465 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ----------------------------------------------------------------------------

# Each crossing is bounded by one core period. The core copies the register
# port's address and data two clk cycles after the request reaches its
# synchronizer, and the port takes the read data two cfg_clk cycles after
# the acknowledge reaches its own, so the bound leaves a full cycle spare.
set crossing_bound 1157.4

# Request into the core, through a two-stage synchronizer
set launch  [get_cells {u_reg_port?request_q_reg}]
set capture [get_cells {u_reg_port?u_req_sync?sync_stage1_reg}]
# Bounded request path, the synchronizer resolves its timing
set_max_delay $crossing_bound -ignore_clock_latency -from $launch -to $capture
# No hold relation between asynchronous clocks on the request path
set_false_path -hold -from $launch -to $capture
# The register-port reset gates the request at the synchronizer's input
set launch  [get_cells {u_cfg_reset_sync?reset_stage2_reg}]
# Bounded gate path, the synchronizer resolves its timing
set_max_delay $crossing_bound -ignore_clock_latency -from $launch -to $capture
# No hold relation between asynchronous clocks on the gate path
set_false_path -hold -from $launch -to $capture

# Acknowledge back to the register port, through a two-stage synchronizer
set launch  [get_cells {u_regs?ack_reg}]
set capture [get_cells {u_reg_port?u_ack_sync?sync_stage1_reg}]
# Bounded acknowledge path, the synchronizer resolves its timing
set_max_delay $crossing_bound -ignore_clock_latency -from $launch -to $capture
# No hold relation between asynchronous clocks on the acknowledge path
set_false_path -hold -from $launch -to $capture

# Address, data and direction, held by the port while the request is high
set launch  [get_cells {u_reg_port?write_q_reg u_reg_port?address_q*_reg u_reg_port?write_data_q*_reg}]
set capture [get_cells {u_regs?access_we_reg u_regs?access_addr*_reg u_regs?access_wdata*_reg}]
# Bounded copy into the core, qualified by the synchronized request
set_max_delay $crossing_bound -ignore_clock_latency -from $launch -to $capture
# No hold relation, the copy is enabled only while the data is still
set_false_path -hold -from $launch -to $capture

# Read data, held by the core while its acknowledge is high
set launch  [get_cells {u_regs?rdata*_reg}]
set capture [get_cells {u_reg_port?read_data_q*_reg}]
# Bounded copy into the port, qualified by the synchronized acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -from $launch -to $capture
# No hold relation, the copy is enabled only while the data is still
set_false_path -hold -from $launch -to $capture

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through a two-stage
# reset synchronizer in its own domain. The bound keeps the release within
# one core period of both stages.
# Bounded core reset into its synchronizer, released by the synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_core_reset_sync?reset_stage*_reg}]
# The core reset is asynchronous and has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# Bounded register-port reset into its synchronizer, released by the synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_cells {u_cfg_reset_sync?reset_stage*_reg}]
# The register-port reset is asynchronous and has no hold relation to cfg_clk
set_false_path -hold -from [get_ports cfg_rst_n]

# ----------------------------------------------------------------------------
# Scan chain 15 across the domains
# ----------------------------------------------------------------------------

# Chain 15 runs from the register-port flops through a lockup latch on
# cfg_clk into core flops. The latch only exists once the chains are
# stitched, and in functional mode its path carries no data, so it is
# bounded like the other crossings.
set lockup [get_cells -quiet scan_lockup_*]
if {[llength $lockup] > 0} {
    # Bounded shift path out of the lockup latch into the core flops
    set_max_delay $crossing_bound -ignore_clock_latency -from $lockup
    # No hold relation between asynchronous clocks on the shift path
    set_false_path -hold -from $lockup
}
