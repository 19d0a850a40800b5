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

# MODE
# At-speed capture, with test_mode high and test_se low
set_case_analysis 1 [get_ports test_mode]

# The scan gate enable of each clock controller follows test_se, so it is low
# throughout capture. The timer does not carry that through the register, so its
# value is given at the synchronizer that reads it.
set_case_analysis 0 [get_pins {u_clock_controller_*.u_sync_test.first_stage[0]*/D}]

# The scan gate enable takes test_se low at the scan_clk falling edge after
# test_se falls, 5.0 ns after the rising edge and before the first capture
# pulse at 7.82 ns (interface, Test protocol), and scan_clk does not pulse
# again until test_se has risen. The scan gate's output is held low at the
# join, so the fast clocks alone clock their domains, and scan_clk reaches only
# the controllers' scan gate enable flops and the pclk domain.
set_case_analysis 0 [get_pins {u_clock_controller_*.u_join/B}]

# Clocks of the bond, raster and APB port registers
set bond_clock clk_bond
set raster_clock clk_pix
set apb_clock scan_clk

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

# test_se is static from its fall until both pulses have passed, and scan_clk
# edges have no fixed relation to the fast clocks' edges, so the scan enable
# and gate test enable pins of the fast domains have no hold check against
# them. Those of the pclk domain keep theirs against scan_clk.
set_false_path -hold -from [get_ports test_se] -to [get_clocks {clk_pix clk_bond}]

# SCAN DATA
# The fast domains' chains are read and written only in shift, where scan_clk
# clocks both ends. In capture test_si reaches their heads under clk_pix and
# clk_bond. The tester changes it at most 4.0 ns after a scan_clk rising edge,
# and the next shift edge that samples it comes at 10 ns (interface, Test
# protocol), so 10 ns from the port edge bounds it, with the input delay in.
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_si*] -to [get_clocks {clk_pix clk_bond}]
set_false_path -hold -from [get_ports test_si*] -to [get_clocks {clk_pix clk_bond}]

# Each chain tail reaches test_so through a gate that test_se holds low in
# capture. The tail changes on the capture pulses, within 16 ns after the edge
# that closed the scan_clk gates, and test_se rises at least 16 ns after that
# edge, so test_so shows the tail from that rise on and the tester samples it
# 4.0 ns before the next scan_clk edge. One scan_clk period from the tail's
# clock edge, with the output delay in, bounds the path as shift does.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_pix clk_bond}] -to [get_ports test_so*]
set_false_path -hold -from [get_clocks {clk_pix clk_bond}] -to [get_ports test_so*]

# REGISTER CROSSING (scan_clk and clk_pix)
# In test mode the APB side runs on scan_clk, so the register crossing of the
# functional mode joins scan_clk and clk_pix here, with the same request and
# acknowledge handshake and the same bounds, since scan_clk has pclk's period.

# Request into clk_pix, bounded by one clk_pix period.
set request_sync [get_cells u_pixel_registers.u_sync_request.first_stage*]
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks scan_clk] -to $request_sync
set_false_path -hold -from [get_clocks scan_clk] -to $request_sync

# Address, write flag and write data, held while the request is high, and
# loaded two clk_pix edges after the first synchronizer stage takes it.
set request_fields [get_cells {u_apb_registers.cross_address* u_apb_registers.cross_write* u_apb_registers.cross_wdata*}]
set_max_delay 1882.352 -ignore_clock_latency -from $request_fields -to [get_clocks clk_pix]
set_false_path -hold -from $request_fields -to [get_clocks clk_pix]

# Acknowledge, pixel_alive and the sticky status into the APB side, bounded
# by one scan_clk period.
set apb_side_sync [get_cells u_apb_registers.u_sync_*.first_stage*]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_pix] -to $apb_side_sync
set_false_path -hold -from [get_clocks clk_pix] -to $apb_side_sync

# Read data and error, held while the acknowledge is high, and loaded two
# scan_clk edges after the first synchronizer stage takes it.
set response_fields [get_cells {u_pixel_registers.cross_rdata* u_pixel_registers.cross_error*}]
set_max_delay 20000 -ignore_clock_latency -from $response_fields -to [get_clocks scan_clk]
set_false_path -hold -from $response_fields -to [get_clocks scan_clk]
