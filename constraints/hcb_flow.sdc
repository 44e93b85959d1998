# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name cfg_clk -period 1818 [get_ports cfg_clk]

# The divider outside the block delays cfg_clk by 0 to 50 ps against the core_clk edge it coincides with
set_clock_latency -source -early 0 [get_clocks cfg_clk]
set_clock_latency -source -late 50 [get_clocks cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] hcb_common.sdc]

set core_reference [at_mean_arrival core_clk]
set cfg_reference [at_mean_arrival cfg_clk]

# DEMAPPER, DESCRIPTOR AND DECODER
hcb_port_budget $core_reference 360 {llr_* desc_* dec_*}

# HARQ STORE
hcb_port_budget $core_reference 500 {hs_*}

# CONTROL
hcb_port_budget $cfg_reference 900 {axi_*}

# SCAN
# Chains 0 to 14 shift on core_clk and chain 15 on cfg_clk. At speed they get the share of the datapath ports.
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chains scan_in\[$chain\] scan_out\[$chain\]
}
hcb_port_budget $core_reference 360 $core_chains
hcb_port_budget $cfg_reference 360 {scan_in[15] scan_out[15]}

# scan_en changes only between test phases. It gets the whole core_clk cycle, so that every endpoint is
# constrained, and the flow's repairs leave its paths out (read_constraints in flow/setup.tcl).
hcb_port_budget $core_reference 0 {scan_en}

# test_mode only bypasses the reset synchronisers. Left free, it puts the raw reset ports on the D pin of
# every functional flop and the flow sizes thousands of paths that exist in neither sign-off mode.
set_case_analysis 0 [get_ports test_mode]

# RESETS
# The reset bounds count from the clock edge at the port. Against the mean register arrival, the
# bound below, which leaves out the capture clock's latency, would charge the whole insertion to the wire.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

# The resets assert asynchronously and are released through the reset synchronisers. Each port is bounded
# to one cycle of its own clock, and the synchronisers take care of release, so there is no removal check.
set_max_delay -ignore_clock_latency 909 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n] ;# release is retimed by the synchroniser
set_max_delay -ignore_clock_latency 1818 -from [get_ports cfg_rst_n] ;# one cfg_clk cycle, as for core_rst_n
set_false_path -hold -from [get_ports cfg_rst_n] ;# release is retimed by the synchroniser
