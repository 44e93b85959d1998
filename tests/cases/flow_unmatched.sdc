# deliberate test bug: a budget on a port that the block does not have, and dec_valid left without its budget
source constraints/hcb_flow.sdc
set_input_delay -clock core_clk 100 [get_ports llr_strobe]
unset_output_delay -clock core_clk [get_ports dec_valid]
