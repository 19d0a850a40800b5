# CLOCK TREE BALANCE

set flow_dir [file dirname [info script]]
source [file join $flow_dir .. clock_arrivals.tcl]
source [file join $flow_dir .. timing_modes.tcl]
global macro_clock_pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets of the tree below a net, through the tree builder's buffers and inverters
proc tree_nets {root} {
  set nets [list $root]
  set next [list $root]
  while {[llength $next]} {
    set net [lindex $next 0]
    set next [lrange $next 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV|CKINV)} [$master getName]] || [$master isBlock]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend next [$out getNet]
        }
      }
    }
  }
  return $nets
}

# MACRO CLOCK PINS
# Each macro pin gets a branch of its own, because a macro clock pin loads like
# fifty flops. A gated macro's branch ends at its gate, and the arrival is
# taken at the macro, behind the gate. The branch is a short chain of buffers from a tap on the tree,
# its first cell at the tap and its last beside the macro. Tap and length are
# chosen so that the arrival comes nearest the macro target, the flops' mean
# less CLOCK_MACRO_LEAD and the trim's room; up to eight choices are built and
# the best is kept.
proc tree_taps {root macro_x macro_y clock} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set taps {}
  foreach net [tree_nets $root] {
    # Only nets of the tree's own buffers: the gate at the root would slow the
    # whole domain with a wire to a macro.
    set buffered 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {!$buffered || [string match "macro_clock_*" [$net getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [iterm_center $load] x y
      set distance [expr {(abs($x - $macro_x) + abs($y - $macro_y)) / double($dbu)}]
      if {$distance > 250.0} {
        continue
      }
      set arrival [clock_arrival [sta_pin $load] $clock]
      if {$arrival ne ""} {
        lappend taps [list $net $distance $arrival $x $y]
      }
    }
  }
  return $taps
}

proc build_branch {iterm net length tap_x tap_y name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [iterm_center $iterm] macro_x macro_y
  $iterm connect $net
  # A kept clock cell takes no buffer ahead of its pin while it is kept.
  set load [$iterm getInst]
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  set cells {}
  for {set i 0} {$i < $length} {incr i} {
    # Each cell goes in next to the macro pin, pushing the earlier ones up the
    # branch, so the first lands at the tap and the tree's net gains no wire.
    set share [expr {$length > 1 ? double($i) / ($length - 1) : 0.0}]
    set x [expr {($tap_x + $share * ($macro_x - $tap_x)) / double($dbu)}]
    set y [expr {($tap_y + $share * ($macro_y - $tap_y)) / double($dbu)}]
    set cell [insert_buffer -load_pins [sta_pin $iterm] -buffer_cell $::env(CLOCK_BRANCH_CELL) \
      -location [list $x $y] -buffer_name "${name}_$i" -net_name "${name}_$i"]
    lappend cells [get_name $cell]
    mark_clock_net [$block findInst [get_name $cell]]
  }
  $load setDoNotTouch $kept
  return $cells
}

proc drop_branch {iterm cells} {
  set block [ord::get_db_block]
  $iterm disconnect
  foreach name $cells {
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {[$term isOutputSignal] && $net ne "NULL"} {
        $term disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

estimate_parasitics -placement
set flop_means {}
set index 0
foreach item $macro_clock_pins {
  lassign $item iterm root clocks macro_iterm
  set clock [lindex $clocks 0]
  if {![dict exists $flop_means $clock]} {
    dict set flop_means $clock [mean_arrival $clock]
  }
  set target [expr {[dict get $flop_means $clock] - $::env(CLOCK_MACRO_LEAD) - $::env(CLOCK_TRIM_ROOM)}]
  lassign [iterm_center $iterm] macro_x macro_y
  set taps [tree_taps $root $macro_x $macro_y $clock]

  # A branch takes one cell for every 50 um from its tap, and two at least so
  # that the trim after routing has room, or one more where the nearest taps
  # leave it short by more than the trim can slow it. Its delay is guessed
  # per cell and per micron, and each try corrects the guess by its error.
  # Every try is taken off again, and the best is built at the end.
  set tried {}
  set best ""
  set best_error 1e9
  set bias 0.0
  for {set round 0} {$round < 8 && $best_error > 4.0} {incr round} {
    set choice ""
    set choice_cost 1e9
    foreach tap $taps {
      lassign $tap net distance arrival x y
      set shortest [expr {max(2, int(ceil($distance / 50.0)))}]
      foreach length [list $shortest [expr {$shortest + 1}]] {
        if {"[$net getName] $length" in $tried} {
          continue
        }
        set guess [expr {$arrival + 25.0 * $length + 0.2 * $distance + $bias}]
        set cost [expr {abs($guess - $target) + 0.05 * $distance}]
        if {$cost < $choice_cost} {
          set choice_cost $cost
          set choice [list $net $length $arrival $x $y $guess]
        }
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice net length tap_arrival x y guess
    lappend tried "[$net getName] $length"
    set cells [build_branch $iterm $net $length $x $y "macro_clock_${index}_$round"]
    estimate_parasitics -placement
    set arrival [clock_arrival [sta_pin $macro_iterm] $clock]
    drop_branch $iterm $cells
    set bias [expr {$bias + $arrival - $guess}]
    if {abs($arrival - $target) < $best_error} {
      set best_error [expr {abs($arrival - $target)}]
      set best [list $net $length $x $y]
    }
  }
  if {$best eq ""} {
    utl::error FLW 956 "No tap of the $clock tree reaches [[$iterm getInst] getName]."
  }
  lassign $best net length x y
  build_branch $iterm $net $length $x $y "macro_clock_$index"
  estimate_parasitics -placement
  set arrival [clock_arrival [sta_pin $macro_iterm] $clock]
  utl::info FLW 953 "[[$macro_iterm getInst] getName]/[[$macro_iterm getMTerm] getName] ($clock): $length cells\
    from [$net getName], [format %.1f $arrival] ps against [format %.1f $target] ps."
  incr index
}

# ROOT DELAY
# The tree builder balances each controller's own flops against the gated
# branch, so a delay between the port and the controller moves every sink of
# the domain alike. Cells are added while the flops' mean lies over 10 ps short
# of the target and the routing allowance, each of the size that comes
# nearest. The cells are of the middle threshold flavor, so that the trim after
# routing can move them either way.
foreach {clock target} $::env(CLOCK_FLOP_INSERTION) {
  set aim [expr {$target + $::env(CLOCK_ROUTE_ALLOWANCE)}]
  set port [$block findBTerm $clock]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set location [list [expr {[$box xMin] / double($dbu) + 3.0}] [expr {[$box yMin] / double($dbu)}]]
  set mean [mean_arrival $clock]
  set added 0
  while {$aim - $mean > 10.0 && $added < 12} {
    set name "${clock}_root_delay_$added"
    set cell [insert_buffer -net [[$port getNet] getName] -buffer_cell [lindex $::env(CLOCK_DELAY_CELLS) 0] \
      -location $location -buffer_name $name -net_name $name]
    set cell [$block findInst [get_name $cell]]
    mark_clock_net $cell
    estimate_parasitics -placement
    set best ""
    foreach master $::env(CLOCK_DELAY_CELLS) {
      $cell swapMaster [[ord::get_db] findMaster $master]
      set trial [mean_arrival $clock]
      if {$best eq "" || abs($trial - $aim) < abs($best_mean - $aim)} {
        set best $master
        set best_mean $trial
      }
    }
    $cell swapMaster [[ord::get_db] findMaster $best]
    set mean $best_mean
    incr added
  }
  utl::info FLW 952 "$clock: $added delay cells at the root, flop insertion [format %.1f $mean] ps\
    against $aim ps, the target and the routing allowance."
}

# CONTROLLER FLOPS
# With the gated subtrees balanced, the tree builder clocks the clk_pix
# controller's own flops some 25 ps ahead of the domain. Each of their clock
# nets gets one delay cell, of the size that brings their mean nearest the
# domain's.
proc pin_iterm {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

foreach {clock target} $::env(CLOCK_FLOP_INSERTION) {
  set mean [mean_arrival $clock]
  set nets [dict create]
  foreach pin [flop_clock_pins $clock] {
    if {[string match "u_clock_controller_*" [get_full_name $pin]]} {
      set iterm [pin_iterm $pin]
      dict lappend nets [[$iterm getNet] getName] $pin
    }
  }
  set added 0
  dict for {name pins} $nets {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [clock_arrival $pin $clock]}]
    }
    set early [expr {$mean - $sum / [llength $pins]}]
    if {$early < 15.0} {
      continue
    }
    lassign [iterm_center [pin_iterm [lindex $pins 0]]] x y
    set cell_name "${clock}_controller_delay_$added"
    set cell [insert_buffer -load_pins $pins -buffer_cell [lindex $::env(CLOCK_DELAY_CELLS) 0] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $cell_name -net_name $cell_name]
    set cell [$block findInst [get_name $cell]]
    mark_clock_net $cell
    estimate_parasitics -placement
    set best ""
    foreach master $::env(CLOCK_DELAY_CELLS) {
      $cell swapMaster [[ord::get_db] findMaster $master]
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $clock]}]
      }
      set trial [expr {$sum / [llength $pins]}]
      if {$best eq "" || abs($trial - $mean) < abs($best_mean - $mean)} {
        set best $master
        set best_mean $trial
      }
    }
    $cell swapMaster [[ord::get_db] findMaster $best]
    utl::info FLW 958 "$clock: [llength $pins] controller flops on $name [format %.1f $early] ps early,\
      one $best brings them to [format %.1f $best_mean] ps against [format %.1f $mean] ps."
    incr added
  }
}

# SCAN CLOCK
# scan_clk is held low in the functional mode, so neither the tree builder nor
# repair sees its nets. Each load of the port's net, or of a buffer or inverter
# behind it, that lies over 40 um from its driver gets a chain of its own.
set nets [list [[$block findBTerm scan_clk] getNet]]
for {set i 0} {$i < [llength $nets]} {incr i} {
  foreach iterm [[lindex $nets $i] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
}
set chains 0
foreach net $nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [iterm_center $iterm]
    }
  }
  if {$driver eq ""} {
    set box [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
    set driver [list [$box xMin] [$box yMin]]
  }
  lassign $driver driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [iterm_center $iterm] x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > 40.0} {
      set cells [build_branch $iterm $net [expr {int(ceil($distance / 40.0))}] $driver_x $driver_y \
        "scan_clock_$chains"]
      # Repair would take buffers off a constant net.
      set_dont_touch [get_cells $cells]
      incr chains
    }
  }
}
utl::info FLW 957 "$chains scan_clk loads given buffer chains."

# KEEP THE TREE
# Repair may not resize the cells that carry a clock, or the balance is lost.
set tree_cells {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[llength [get_property $pin clocks]]} {
    lappend tree_cells [$pin instance]
  }
}
set_dont_touch $tree_cells
utl::info FLW 954 "[llength $tree_cells] cells on the clock paths kept as they are."

# PROPAGATED CLOCKS
# The port budgets now count from the tree's mean arrival, in every mode.
setup_timing_modes {estimate_parasitics -placement}
estimate_parasitics -placement

# REPAIR
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set flops [lmap pin [flop_clock_pins $clock] {clock_arrival $pin $clock}]
  set macros {}
  foreach item $macro_clock_pins {
    lassign $item iterm root clocks macro_iterm
    if {$clock in $clocks} {
      lappend macros [clock_arrival [sta_pin $macro_iterm] $clock]
    }
  }
  set flops [lsort -real [lsearch -all -inline -not $flops {}]]
  set macros [lsort -real $macros]
  set text "$clock after repair: flops [format %.1f [lindex $flops 0]] to [format %.1f [lindex $flops end]] ps,\
    mean [format %.1f [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]] ps"
  if {[llength $macros]} {
    append text ", macros [format %.1f [lindex $macros 0]] to [format %.1f [lindex $macros end]] ps"
  }
  utl::info FLW 955 "$text."
}
