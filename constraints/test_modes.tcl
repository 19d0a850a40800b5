# APB PORTS (scan_clk)
# In test mode the clock select gives the APB domain scan_clk.
set outside [at_mean_arrival scan_clk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs

set apb_outputs [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# SCAN PORTS (scan_clk)
set_input_delay {*}$outside -max 4000 [get_ports test_si*]
set_input_delay {*}$outside -min 0 [get_ports test_si*]
set_output_delay {*}$outside -max 4000 [get_ports test_so*]
set_output_delay {*}$outside -min 0 [get_ports test_so*]

# CAPTURE SELECTS
set_input_delay -clock clk_pix 0 [get_ports test_occ_pix]
set_input_delay -clock clk_bond 0 [get_ports test_occ_bond]

# The tester holds test_occ_pix and test_occ_bond through a pattern, and each
# clock controller takes its own through a two-flop synchronizer on the free
# fast clock. One period of that clock bounds them, and the synchronizer takes
# care of hold.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports test_occ_pix]
set_max_delay 2000 -ignore_clock_latency -from [get_ports test_occ_bond]
set_false_path -hold -from [get_ports {test_occ_pix test_occ_bond}]

# RESET INPUTS
# No input delay: a reset referred to any one clock would meet the exclusive
# groups above on its paths into the other domains, which then lose their
# bound. As unclocked inputs they keep the bound below on every path.
set reset_inputs [get_ports {rst_pix_n rst_bond_n rst_apb_n}]

# In test mode the reset synchronizers are bypassed and the ports drive the
# domain resets. The tester sets them with the other test inputs, at most 4.0 ns
# after a scan_clk edge, and holds them through capture, so they must settle in
# the 6.0 ns left of the scan_clk period and have no hold check.
set_max_delay 6000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
