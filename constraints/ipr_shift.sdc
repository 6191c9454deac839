# ============================================================================
# ipr_shift.sdc : scan shift mode constraints of ipr
# ============================================================================

# Units are those of the kit's Liberty: ps and fF.

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

# The tester drives both clock pins from one 100 MHz source, so the two
# trees are timed as one clock and chain 15 crosses them through its
# lockup latch.
create_clock -name scan_clk -period 10000 [get_ports {clk cfg_clk}]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Both resets are held inactive by the tester while the chains shift.
set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]

source [file join [file dirname [info script]] ipr_common.tcl]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set tester_clock [at_mean_arrival scan_clk]

# Every port is launched and sampled by the tester at 30% of the period.
set tester_budget 3000

# Scan chains
set_input_delay  {*}$tester_clock -max $tester_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$tester_clock -min 0              [get_ports {scan_in[*]}]
set_output_delay {*}$tester_clock -max $tester_budget [get_ports {scan_out[*]}]
set_output_delay {*}$tester_clock -min 0              [get_ports {scan_out[*]}]

# Functional ports, held by the tester
set inputs [get_ports {coef_valid coef_header coef_data[*] inter_valid inter_mb_start
                       inter_pic_start inter_pic_id[*] inter_data[*] recon_ready reg_req
                       reg_we reg_addr[*] reg_wdata[*]}]
set outputs [get_ports {coef_ready inter_ready recon_valid recon_block[*] recon_pic_start
                        recon_mb_end recon_pic_end recon_data[*] reg_ack reg_rdata[*]}]
set_input_delay  {*}$tester_clock -max $tester_budget $inputs
set_input_delay  {*}$tester_clock -min 0              $inputs
set_output_delay {*}$tester_clock -max $tester_budget $outputs
set_output_delay {*}$tester_clock -min 0              $outputs
