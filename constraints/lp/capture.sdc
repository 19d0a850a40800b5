# CLOCKS
create_clock -name clk_pix -period 941.176 [get_ports clk_pix]
create_clock -name clk_bond -period 2000 [get_ports clk_bond]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 28 [get_clocks clk_pix]
set_clock_uncertainty -hold 10 [get_clocks clk_pix]
set_clock_uncertainty -setup 60 [get_clocks clk_bond]
set_clock_uncertainty -hold 10 [get_clocks clk_bond]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# CLOCK JOINS
# The fast clock and scan_clk reach a fast domain through the OR join of its
# clock controller, whose two gates are never open in the same pattern, and a
# capture pattern pulses one domain only. No path between the two clocks is
# used in test mode. They also meet at the controller's synchronizer, which the
# mode settings below hold static.
set_clock_groups -logically_exclusive -group clk_pix -group scan_clk
set_clock_groups -logically_exclusive -group clk_bond -group scan_clk

# MODE
# At-speed capture, with test_mode high and test_se low
set_case_analysis 1 [get_ports test_mode]

# The scan gate enable of each clock controller follows test_se, so it is low
# throughout capture. The timer does not carry that through the register, so its
# value is given at the synchronizer that reads it.
set_case_analysis 0 [get_pins {u_clock_controller_*.u_sync_test.first_stage[0]*/D}]

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] test_modes.tcl]

# SCAN ENABLE
# test_se falls at most 4.0 ns after a scan_clk rising edge, and the first
# clk_pix pulse can come 5.0 ns and three clk_pix periods after that edge, at
# 7.82 ns (interface, Test protocol). Every scan enable pin takes this bound,
# the tightest of the domains, and it counts from the port edge like the input
# delay. The insertion at the flops only adds time, so it is left out.
set scan_enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == input && name == SE"]
set_max_delay 7823.5 -ignore_clock_latency -from [get_ports test_se] -to $scan_enable_pins

# GATE TEST ENABLES
# The clock gates ahead of the macros and of the register groups take test_se
# at their test enable, so that shift clocks every flop behind them. A gate
# still open at the first capture pulse would pass it where its functional
# enable is low, so these pins take the scan enable pins' bound. The two clock
# controllers' gates have their test enable tied low and no path from test_se.
set gate_enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input && name == SE"]
set_max_delay 7823.5 -ignore_clock_latency -from [get_ports test_se] -to $gate_enable_pins
