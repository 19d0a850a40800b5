# APB PORTS (scan_clk, unclocked in shift)
# In test mode the clock select gives the APB domain scan_clk. The mode block
# names that clock here, or none in shift, which bounds the ports itself.
if {$apb_clock ne ""} {
  set outside [at_mean_arrival $apb_clock]
  set apb_inputs [get_ports -filter "direction == input" apb_*]
  set_input_delay {*}$outside -max 4000 $apb_inputs
  set_input_delay {*}$outside -min 0 $apb_inputs

  set apb_outputs [get_ports -filter "direction == output" apb_*]
  set_output_delay {*}$outside -max 4000 $apb_outputs
  set_output_delay {*}$outside -min 0 $apb_outputs
}

# SCAN PORTS (scan_clk)
# The tester drives test_si and test_se and samples test_so with scan_clk at
# the ports, so these budgets count from the scan_clk edge there and not from
# the mean arrival. Hold repair then pads each chain's head and the scan
# enable tree against the whole scan_clk insertion.
set scan_inputs [get_ports {test_si* test_se}]
set_input_delay -clock scan_clk -max 4000 $scan_inputs
set_input_delay -clock scan_clk -min 0 $scan_inputs
set_output_delay -clock scan_clk -max 4000 [get_ports test_so*]
set_output_delay -clock scan_clk -min 0 [get_ports test_so*]

# CAPTURE SELECTS
set_input_delay -clock clk_pix 0 [get_ports test_occ_pix]
set_input_delay -clock clk_bond 0 [get_ports test_occ_bond]

# The tester sets test_occ_pix and test_occ_bond at least one scan_clk period
# before the pulse in which test_se falls and holds them until test_se has
# risen (interface, Test protocol). Each clock controller takes its own select
# through a two-flop synchronizer on the free fast clock. One period of that
# clock bounds them, so each select is settled at its synchronizer 9 ns before
# the scan gate enable falls, and the synchronizer takes care of hold.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports test_occ_pix]
set_max_delay 2000 -ignore_clock_latency -from [get_ports test_occ_bond]
set_false_path -hold -from [get_ports {test_occ_pix test_occ_bond}]

# RESET INPUTS
# The tester changes the resets within 4.0 ns after a scan_clk rising edge at
# the port, as early as the edge itself and in the same period as test_se
# (interface, Test protocol). Like test_si, they are referred to scan_clk at
# the port, so every domain that scan_clk clocks keeps a hold check from them,
# which hold repair pads.
set reset_inputs [get_ports {rst_pix_n rst_bond_n rst_apb_n}]
set_input_delay -clock scan_clk -max 4000 $reset_inputs
set_input_delay -clock scan_clk -min 0 $reset_inputs

# In test mode the reset synchronizers are bypassed and the ports drive the
# domain resets. Each bound counts from the port edge, with the input delay
# in, to the first edge that can clock the domain: the next scan_clk edge at
# 10 ns, and in capture the first clk_pix pulse at 7.82 ns or the first
# clk_bond pulse at 11.0 ns. In shift the fast clocks reach only the clock
# controllers, which the resets do not touch, so those two bounds serve
# capture alone.
set_max_delay 10000 -ignore_clock_latency -from $reset_inputs -to [get_clocks scan_clk]
set_max_delay 7823.5 -ignore_clock_latency -from $reset_inputs -to [get_clocks clk_pix]
set_max_delay 11000 -ignore_clock_latency -from $reset_inputs -to [get_clocks clk_bond]

# The fast domains' capture pulses come 7.82 ns or more after the scan_clk edge
# that a change follows, and the next rising edge of scan_clk, after which the
# resets may change again, comes after both pulses. No clk_pix or clk_bond
# edge meets a change, so those two clocks have no hold check from the resets.
set_false_path -hold -from $reset_inputs -to [get_clocks {clk_pix clk_bond}]
