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
# Scan shift, with test_mode and test_se high
set_case_analysis 1 [get_ports test_mode]

# The scan gate enable of each clock controller follows test_se, so it is high
# throughout shift. The timer does not carry that through the register, so its
# value is given at the synchronizer that reads it.
set_case_analysis 1 [get_pins {u_clock_controller_*.u_sync_test.first_stage[0]*/D}]

# With test_mode and test_se high, each controller's capture flags stay clear
# and its fast gate enable is low from the settling that the test protocol
# allows after test_se rises, so the fast gate passes no pulse in shift. Its
# output is held low at the join, and scan_clk alone clocks the domains. The
# fast clocks then reach only the controllers' own flops.
set_case_analysis 0 [get_pins {u_clock_controller_*.u_join/A}]

# Clocks of the bond, raster and APB port registers
# None: in shift nothing launches these ports with scan_clk, and no scan flop
# selects its D input while test_se is high. The ports are left unclocked and
# bounded below.
set bond_clock {}
set raster_clock {}
set apb_clock {}

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] test_modes.tcl]

# FUNCTIONAL PORTS (unclocked)
set functional_inputs [get_ports -filter "direction == input" {bond_* raster_ready apb_*}]
set functional_outputs [get_ports -filter "direction == output" {raster_* apb_*}]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

# The functional inputs may change at any time in shift. What they carry
# counts only at the first capture pulse, and the tester sets them at most
# 4.0 ns after the scan_clk rising edge in which test_se falls and holds them
# until test_se has risen again (interface, Test protocol). Each bound is the
# time from there to the first pulse that clocks the ports' domain: clk_bond
# at 11.0 ns for the bond receiver, clk_pix at 7.82 ns for raster_ready, and
# the next scan_clk edge at 10 ns for the pclk domain. The insertion at the
# flops only adds time, so it is left out.
set_max_delay 7000 -ignore_clock_latency -from [get_ports bond_*]
set_max_delay 3823.5 -ignore_clock_latency -from [get_ports raster_ready]
set_max_delay 6000 -ignore_clock_latency -from $apb_inputs

# The raster and APB outputs change after scan_clk rising edges in shift,
# and the tester reads a functional output as it reads test_so, at least
# 4.0 ns before the next edge (interface, Test protocol). The bound counts from
# the launching flop's clock pin, so 0.5 ns of those 6.0 ns is kept for the
# scan_clk tree, which inserts about 0.3 ns in shift.
set_max_delay 5500 -ignore_clock_latency -to $functional_outputs

# The APB inputs and rst_apb_n also reach apb_prdata, apb_pready and
# apb_pslverr through logic alone. Set at most 4.0 ns after the edge in which
# test_se falls, or for the reset after any edge, and read 4.0 ns before the
# next, such a path has 2.0 ns, as in capture. The reset's bound counts from
# the port edge, with its input delay in.
set_max_delay 2000 -ignore_clock_latency -from $apb_inputs -to $apb_outputs
set_max_delay 6000 -ignore_clock_latency -from $reset_inputs -to $apb_outputs

# No hold check on these ports in shift. The inputs reach only the APB
# outputs and the D inputs of scan flops, which are not selected while
# test_se is high. The outputs change only after a scan_clk rising edge,
# 4.0 ns or more after the tester has read them.
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs
