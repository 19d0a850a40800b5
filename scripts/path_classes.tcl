# INPUTS
set mode $::env(CLASS_MODE)
foreach file [list $::env(CLASS_DB) $::env(CLASS_SPEF) $::env(CLASS_SETTINGS) $::env(CLASS_SDC)] {
  if {![file exists $file]} {
    puts "ERROR: no file $file"
    exit 2
  }
}
set settings [open $::env(CLASS_SETTINGS)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^([A-Z_]+): (.*)$} $line -> key value]} {
    set setting($key) $value
  }
}
close $settings

# DESIGN
# Setup is read at the slow corner and hold at the fast one.
define_corners ss ff
foreach lib $setting(SLOW_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $setting(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(CLASS_DB)
read_spef -corner ss $::env(CLASS_SPEF)
read_spef -corner ff $::env(CLASS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# GROUPS
proc flops {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {![string match "fake*" [get_property $cell ref_name]]} {
      lappend found $cell
    }
  }
  return $found
}

proc cells_in {pattern cells} {
  lmap cell $cells {expr {[string match $pattern [get_full_name $cell]] ? $cell : [continue]}}
}

set macros [get_cells -filter "ref_name =~ fake*"]
set pix_flops [flops clk_pix]
set bond_flops [flops clk_bond]

# One line each: class, then the find_timing_paths options that select it
set classes {}
if {$mode eq "func"} {
  set pclk_flops [flops pclk]
  lappend classes \
    "clk_pix register to register" [list -from $pix_flops -to $pix_flops] \
    "bank read into transpose" [list -from [cells_in u_frame_banks.* $macros] -to [cells_in u_transpose_correct.* $pix_flops]] \
    "walker compare and advance" [list -from [cells_in u_defect_walker.* $pix_flops] -to [cells_in u_defect_walker.* $pix_flops]] \
    "FIFO read" [list -from [cells_in u_crossing_fifo.* $macros]] \
    "FIFO read data into walker" [list -from [cells_in u_crossing_fifo.* $pix_flops] -to [cells_in u_defect_walker.* $pix_flops]] \
    "macro inputs" [list -to $macros] \
    "macro outputs" [list -from $macros] \
    "clk_bond register to register" [list -from $bond_flops -to $bond_flops] \
    "bond inputs" [list -from [get_ports bond_*]] \
    "raster_ready" [list -from [get_ports raster_ready]] \
    "raster outputs" [list -to [get_ports -filter "direction == output" raster_*]] \
    "APB inputs" [list -from [get_ports -filter "direction == input" apb_*]] \
    "APB outputs" [list -to [get_ports -filter "direction == output" apb_*]] \
    "pclk register to register" [list -from $pclk_flops -to $pclk_flops] \
    "crossing, write pointer" [list -to [get_cells u_crossing_fifo.u_sync_write_pointer.first_stage*]] \
    "crossing, read pointer" [list -to [get_cells u_crossing_fifo.u_sync_read_pointer.first_stage*]] \
    "crossing, FIFO write reset" [list -to [get_cells u_crossing_fifo.u_sync_write_reset.first_stage*]] \
    "crossing, register request" [list -to [get_cells u_pixel_registers.u_sync_request.first_stage*]] \
    "crossing, request fields" [list -from [get_cells {u_apb_registers.cross_address* u_apb_registers.cross_write* u_apb_registers.cross_wdata*}] -to $pix_flops] \
    "crossing, acknowledge and status" [list -to [get_cells u_apb_registers.u_sync_*.first_stage*]] \
    "crossing, response fields" [list -from [get_cells {u_pixel_registers.cross_rdata* u_pixel_registers.cross_error*}] -to $pclk_flops] \
    "resets" [list -from [get_ports {rst_pix_n rst_bond_n rst_apb_n}]]
} else {
  # Spare flops (spare_* at the top level) have their SE tied and stay out.
  set scan_flops [lmap cell [get_cells -filter "ref_name =~ SDF*"] {
    expr {[string match spare_* [get_full_name $cell]] ? [continue] : $cell}
  }]
  set scan_enable_pins [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]
  lappend classes \
    "clk_pix register to register" [list -from $pix_flops -to $pix_flops] \
    "clk_bond register to register" [list -from $bond_flops -to $bond_flops] \
    "scan enable, scan enable pins" [list -from [get_ports test_se] -to $scan_enable_pins] \
    "scan enable, other loads" [list -from [get_ports test_se] -to [get_cells u_clock_controller_*]] \
    "scan in" [list -from [get_ports test_si*]] \
    "scan out" [list -to [get_ports test_so*]] \
    "test-mode resets into scan_clk" [list -from [get_ports {rst_pix_n rst_bond_n rst_apb_n}] -to [get_clocks scan_clk]] \
    "capture selects" [list -from [get_ports {test_occ_pix test_occ_bond}]]

  # CLASS_TEST_MODES_BY_CASE (release 1.3): the constraints hold each clock
  # controller's closed gate, so in shift scan_clk alone clocks the domains
  # and the resets reach no fast clock, and in capture the APB side on
  # scan_clk and the pixel side on clk_pix cross.
  if {![info exists ::env(CLASS_TEST_MODES_BY_CASE)] || $mode eq "capture"} {
    lappend classes \
      "test-mode resets into clk_pix" [list -from [get_ports {rst_pix_n rst_bond_n rst_apb_n}] -to [get_clocks clk_pix]] \
      "test-mode resets into clk_bond" [list -from [get_ports {rst_pix_n rst_bond_n rst_apb_n}] -to [get_clocks clk_bond]]
  }
  if {[info exists ::env(CLASS_TEST_MODES_BY_CASE)] && $mode eq "shift"} {
    lappend classes \
      "bond inputs" [list -from [get_ports bond_*]] \
      "raster_ready" [list -from [get_ports raster_ready]] \
      "raster outputs" [list -to [get_ports -filter "direction == output" raster_*]]
  }
  if {[info exists ::env(CLASS_TEST_MODES_BY_CASE)] && $mode eq "capture"} {
    lappend classes \
      "crossing, register request" [list -to [get_cells u_pixel_registers.u_sync_request.first_stage*]] \
      "crossing, request fields" [list -from [get_cells {u_apb_registers.cross_address* u_apb_registers.cross_write* u_apb_registers.cross_wdata*}] -to [get_clocks clk_pix]] \
      "crossing, acknowledge and status" [list -to [get_cells u_apb_registers.u_sync_*.first_stage*]] \
      "crossing, response fields" [list -from [get_cells {u_pixel_registers.cross_rdata* u_pixel_registers.cross_error*}] -to [get_clocks scan_clk]]
  }
}

# CLOCK GATES
# With CLOCK_GATES set (release 1.3), the RTL's clock gates, without the two
# clock controllers' own, form a class by their functional enable in every
# mode and one by their test enable in the test modes.
set gates {}
if {[info exists ::env(CLOCK_GATES)]} {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    if {![string match u_clock_controller_* [get_full_name $cell]]} {
      lappend gates $cell
    }
  }
  if {![llength $gates]} {
    puts "ERROR: CLOCK_GATES is set and the netlist has no clock gate outside the controllers"
    exit 2
  }
  set gate_enable_pins [get_pins -of_objects $gates -filter "name == ENA"]
  set gate_test_pins [get_pins -of_objects $gates -filter "name == SE"]
  lappend classes "clock gate enables" [list -to $gate_enable_pins]
  if {$mode ne "func"} {
    lappend classes "clock gate test enables" [list -from [get_ports test_se] -to $gate_test_pins]
  }
}

# PATHS
# Depth counts the cells after the launch point. The largest step is the pin
# at which the path gains the most delay, which is what limits it.
proc describe {path_end} {
  set previous ""
  set depth 0
  set step 0
  set step_pin ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && $arrival - $previous > $step} {
      set step [expr {$arrival - $previous}]
      set step_pin [get_full_name $pin]
    }
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr depth
    }
    set previous $arrival
  }
  set start [get_property $path_end startpoint]
  if {![get_property $start is_port]} {
    incr depth -1
  }
  return [list [format %.1f [get_property $path_end slack]] [get_full_name $start] \
    [get_full_name [get_property $path_end endpoint]] $depth [format "%s %.0f" $step_pin $step]]
}

# CLASS_HOLD_CLASSES names classes that must keep a hold check in the test
# modes (release 1.4: the resets, which the tester may change at a capture edge).
set hold_classes {}
if {[info exists ::env(CLASS_HOLD_CLASSES)] && $mode ne "func"} {
  set hold_classes [split $::env(CLASS_HOLD_CLASSES) ","]
}

set out [open $::env(CLASS_OUT) a]
set failed 0
foreach {class options} $classes {
  foreach {check delay corner} {setup max ss hold min ff} {
    set ends [find_timing_paths {*}$options -path_delay $delay -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
      # Hold is cut on the crossings and on inputs that are static in each pulse.
      if {$check eq "setup"} {
        puts "ERROR: $mode, $class: no setup path"
        set failed 1
      } elseif {$class in $hold_classes} {
        puts "ERROR: $mode, $class: no hold path"
        set failed 1
      }
      puts $out [join [list $mode $class $check $corner 0 "no path"] "\t"]
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    set endpoints [llength [lsort -unique [lmap end $ends {get_full_name [get_property $end endpoint]}]]]
    puts $out [join [list $mode $class $check $corner $endpoints {*}[describe $worst]] "\t"]
  }
}
# SCAN ENABLE TREE
# Insertion from the port edge, earliest at any corner to latest, and the
# largest slew at a scan enable pin
if {$mode ne "func"} {
  set earliest 1e9
  set latest 0
  set slew 0
  foreach pin $scan_enable_pins {
    set earliest [expr {min($earliest, [get_property $pin arrival_min])}]
    set latest [expr {max($latest, [get_property $pin arrival_max])}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  # The late arrival counts from the input delay of 4.0 ns.
  set latest [expr {$latest - 4000.0}]
  puts $out [join [list $mode "scan enable tree" insertion "ss ff" [llength $scan_enable_pins] \
    [format "%.1f to %.1f" $earliest $latest] [format "slew %.1f" $slew]] "\t"]
}
# GATE TEST ENABLE BOUND
# Each gate's test enable must be timed from test_se with positive slack in
# both test modes, and in capture under the bound that the constraints give
# the scan enable pins (CLASS_SE_BOUND, in ps from the scan_clk edge): the
# required time of its worst path, with the clock latency ignored, is at most
# the bound. In shift the path is timed against scan_clk, the clock that
# pulses there.
if {[llength $gates] && $mode ne "func"} {
  if {![info exists ::env(CLASS_SE_BOUND)]} {
    puts "ERROR: CLASS_SE_BOUND is not set"
    exit 2
  }
  set bound $::env(CLASS_SE_BOUND)
  set bounded 0
  foreach pin $gate_test_pins {
    set name [get_full_name $pin]
    set ends [find_timing_paths -from [get_ports test_se] -to $pin -path_delay max -corner ss]
    if {![llength $ends]} {
      puts "ERROR: $mode, $name: no setup path from test_se"
      set failed 1
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set required [expr {$arrival + $slack}]
    if {$slack < 0} {
      puts "ERROR: $mode, $name: slack [format %.1f $slack] ps from test_se"
      set failed 1
    } elseif {$mode eq "capture" && $required > $bound} {
      puts "ERROR: capture, $name: required [format %.1f $required] ps, over the bound of $bound ps"
      set failed 1
    } else {
      incr bounded
    }
  }
  puts $out [join [list $mode "clock gate test enable bound" setup ss [llength $gate_test_pins] \
    "$bounded of [llength $gate_test_pins] timed from test_se[expr {$mode eq "capture" ? " within $bound ps" : ""}]"] "\t"]
  puts "$mode: $bounded of [llength $gate_test_pins] gate test enables timed from test_se"
}
close $out
exit $failed
