# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only.
foreach macro {fakeram7_256x256 fakeram7_2048x39 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# CLOCK TREE
# The flow reads this file again once the tree is built, with clock_tree_built
# set. The clocks are then propagated and the port delays below count from the
# mean clock arrival at the registers.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl

# BOND PORTS (clk_bond, unclocked in shift)
# The pixel die launches the bond bus on the clk_bond edge at our port, and
# clk_bond arrives with it, so both budgets count from that edge and not from
# the tree's mean arrival. Hold repair then pads the bond inputs against the
# whole clk_bond insertion. The mode block names the clock that reaches the
# bond receiver in that mode. Shift names none and bounds the ports itself.
if {$bond_clock ne ""} {
  set bond_inputs [get_ports bond_*]
  set_input_delay -clock $bond_clock -max 900 $bond_inputs
  set_input_delay -clock $bond_clock -min 100 $bond_inputs
}

# RASTER PORTS (clk_pix, unclocked in shift)
if {$raster_clock ne ""} {
  set outside [at_mean_arrival $raster_clock]
  set_input_delay {*}$outside -max 470 [get_ports raster_ready]
  set_input_delay {*}$outside -min 0 [get_ports raster_ready]

  set raster_outputs [get_ports -filter "direction == output" raster_*]
  set_output_delay {*}$outside -max 420 $raster_outputs
  set_output_delay {*}$outside -min 0 $raster_outputs
}

# CROSSING FIFO (clk_bond to clk_pix)
# The entries cross inside the register-file macros, so only the pointers and
# the write-side reset cross in logic. Each enters a two-flop synchronizer, which
# takes care of hold.

# Gray write pointer. It steps at most once a clk_bond period; a bound of one
# clk_pix period, the shorter one, keeps its bits from skewing by a whole step.
set write_pointer_sync [get_cells u_crossing_fifo.u_sync_write_pointer.first_stage*]
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_bond] -to $write_pointer_sync
set_false_path -hold -from [get_clocks clk_bond] -to $write_pointer_sync

# Gray read pointer. It steps at most once a clk_pix period, so one clk_pix
# period keeps its bits from skewing by a whole step.
set read_pointer_sync [get_cells u_crossing_fifo.u_sync_read_pointer.first_stage*]
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_pix] -to $read_pointer_sync
set_false_path -hold -from [get_clocks clk_pix] -to $read_pointer_sync

# Write-side reset seen by the read side. It is a level that lasts many cycles;
# one clk_pix period bounds it.
set write_reset_sync [get_cells u_crossing_fifo.u_sync_write_reset.first_stage*]
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_bond] -to $write_reset_sync
set_false_path -hold -from [get_clocks clk_bond] -to $write_reset_sync
