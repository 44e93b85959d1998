# CLOCKS
# The tester shifts at 100 MHz on both clock ports
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# The cfg_clk window at the port is kept in shift, where it only widens the hold checks between the clocks
set_clock_latency -source -early 0 [get_clocks cfg_clk]
set_clock_latency -source -late 50 [get_clocks cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN SHIFT
# Shift holds scan_en and test_mode high, which selects the scan inputs, opens every clock gate and bypasses the reset synchronisers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode] ;# reset ports drive the internal resets

source [file join [file dirname [info script]] hcb_common.sdc]

set core_reference [at_mean_arrival core_clk]
set cfg_reference [at_mean_arrival cfg_clk]

# SCAN CHAINS
# 4 ns of the 10 ns shift cycle each way leaves 6 ns for the route between the east edge and the ends of each chain
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chains scan_in\[$chain\] scan_out\[$chain\]
}
hcb_port_budget $core_reference 4000 $core_chains
hcb_port_budget $cfg_reference 4000 {scan_in[15] scan_out[15]}

# FUNCTIONAL PORTS
# The functional ports take the same share of the shift cycle, so that no endpoint is left unconstrained
hcb_port_budget $core_reference 4000 {llr_* desc_* dec_* hs_*}
hcb_port_budget $cfg_reference 4000 {axi_*}

# RESETS
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_reference 0 [get_ports cfg_rst_n]

# With test_mode the reset ports drive the internal resets directly. In shift they reach the port gating and the
# deselected functional inputs of the scan flops, never a chain, so each port is bounded to one shift cycle and
# has no hold or removal check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n] ;# changed only between shift cycles
set_max_delay -ignore_clock_latency 10000 -from [get_ports cfg_rst_n] ;# one shift cycle, as for core_rst_n
set_false_path -hold -from [get_ports cfg_rst_n] ;# changed only between shift cycles
