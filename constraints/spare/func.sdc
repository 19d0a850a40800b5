# CLOCKS
create_clock -name clk_pix -period 941.176 [get_ports clk_pix]
create_clock -name clk_bond -period 2000 [get_ports clk_bond]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 28 [get_clocks clk_pix]
set_clock_uncertainty -hold 10 [get_clocks clk_pix]
set_clock_uncertainty -setup 60 [get_clocks clk_bond]
set_clock_uncertainty -hold 10 [get_clocks clk_bond]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# MODE
# Functional mode, with test_mode and test_se low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]

# The tester is absent in functional use, so scan_clk is parked low and the
# other test inputs are tied off.
set_case_analysis 0 [get_ports {scan_clk test_occ_pix test_occ_bond test_si[*]}]

# The scan gate enable of each clock controller follows test_se and is held
# clear by test_mode here. The timer does not carry that through the register,
# so its value is given at the synchronizer that reads it.
set_case_analysis 0 [get_pins {u_clock_controller_*.u_sync_test.first_stage[0]*/D}]

# Clocks of the bond and raster port registers
set bond_clock clk_bond
set raster_clock clk_pix

source [file join [file dirname [info script]] common.tcl]

# APB PORTS (pclk)
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs

set apb_outputs [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# SCAN OUTPUTS
# Each scan output is gated by test_se, so outside shift it is held low.
set scan_outputs [get_ports test_so*]
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# RESET INPUTS
set_input_delay -clock clk_pix 0 [get_ports rst_pix_n]
set_input_delay -clock clk_bond 0 [get_ports rst_bond_n]
set_input_delay -clock pclk 0 [get_ports rst_apb_n]

# The resets assert asynchronously and are released by two-flop synchronizers,
# so only the assertion needs a bound. One period of the clock that releases a
# reset keeps it from reaching its synchronizer more than a cycle late.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports {rst_pix_n rst_bond_n}] -to [get_clocks clk_pix]
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_pix_n rst_bond_n}] -to [get_clocks clk_bond]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_apb_n] -to [get_clocks pclk]
set_false_path -hold -from [get_ports {rst_pix_n rst_bond_n rst_apb_n}]

# REGISTER CROSSING (pclk and clk_pix)
# A four-phase request and acknowledge, each through a two-flop synchronizer that
# takes care of hold. The request and its fields are launched on the same pclk
# edge, and the acknowledge and the response on the same clk_pix edge.

# Request into clk_pix, bounded by one clk_pix period.
set request_sync [get_cells u_pixel_registers.u_sync_request.first_stage*]
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
set_false_path -hold -from [get_clocks pclk] -to $request_sync

# Address, write flag and write data, held while the request is high. The pixel
# side loads them two clk_pix edges after the first synchronizer stage takes the
# request, so two clk_pix periods are safe whatever the request's own delay.
set request_fields [get_cells {u_apb_registers.cross_address* u_apb_registers.cross_write* u_apb_registers.cross_wdata*}]
set_max_delay 1882.352 -ignore_clock_latency -from $request_fields -to [get_clocks clk_pix]
set_false_path -hold -from $request_fields -to [get_clocks clk_pix]

# Acknowledge, pixel_alive and the sticky status into pclk, bounded by one pclk
# period. The status bits are independent flags for the interrupt.
set apb_side_sync [get_cells u_apb_registers.u_sync_*.first_stage*]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_pix] -to $apb_side_sync
set_false_path -hold -from [get_clocks clk_pix] -to $apb_side_sync

# Read data and error, held while the acknowledge is high. The APB side loads
# them two pclk edges after the first synchronizer stage takes the acknowledge,
# so two pclk periods are safe.
set response_fields [get_cells {u_pixel_registers.cross_rdata* u_pixel_registers.cross_error*}]
set_max_delay 20000 -ignore_clock_latency -from $response_fields -to [get_clocks pclk]
set_false_path -hold -from $response_fields -to [get_clocks pclk]
