# CLOCK TRIM
set lp_dir [file join [file dirname [info script]] .. lp]
source [file join $lp_dir clock_trim.tcl]

# EARLY LEAVES
# The routed tree can leave a subtree of a domain's flops further ahead of the
# rest than the estimate showed, and the root trim moves every flop together.
# Each leaf buffer whose flops' mean lies more than CLOCK_LEAF_EARLY ps ahead
# of the domain's mean is slowed a flavor at a time, as the macro branches
# are, while that brings its flops nearer the mean. The controllers' flops
# keep their own cell.
proc leaf_mean {pins clock} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}

foreach {clock target} $::env(CLOCK_FLOP_INSERTION) {
  set mean [mean_arrival $clock]
  set leaves [dict create]
  foreach pin [flop_clock_pins $clock] {
    set name [get_full_name $pin]
    if {[string match "u_clock_controller_*" $name] || [clock_arrival $pin $clock] eq ""} {
      continue
    }
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $pin
  }
  set slowed 0
  dict for {net_name pins} $leaves {
    set before [leaf_mean $pins $clock]
    if {$mean - $before <= $::env(CLOCK_LEAF_EARLY)} {
      continue
    }
    set leaf [[[$block findNet $net_name] getFirstOutput] getInst]
    set arrival $before
    set index [lsearch $flavors [flavor $leaf]]
    while {$index >= 0 && $index < [llength $flavors] - 1} {
      set_flavor $leaf [lindex $flavors [expr {$index + 1}]]
      set trial [leaf_mean $pins $clock]
      if {abs($trial - $mean) >= abs($arrival - $mean)} {
        set_flavor $leaf [lindex $flavors $index]
        break
      }
      set arrival $trial
      incr index
    }
    utl::info FLW 966 "$clock: [llength $pins] flops on [$leaf getName] [format %.1f [expr {$mean - $before}]] ps early,\
      now [format %.1f [expr {$mean - $arrival}]] ps in [flavor $leaf]."
    incr slowed
  }
  utl::info FLW 967 "$clock: $slowed early leaves slowed."
}

# CLOCK REPORT AFTER THE TRIM
# The hold pass below is the last change of timing, so the trimmed tree must
# already meet its window: a miss stops the stage here.
set block [ord::get_db_block]
foreach {clock low high} $::env(CLOCK_WINDOW) {
  set flops {}
  foreach pin [flop_clock_pins $clock] {
    set arrival [clock_arrival $pin $clock]
    if {$arrival ne ""} {
      lappend flops $arrival
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match "macro_clock_*" [[branch_net [$iterm getNet]] getName]]} {
        set arrival [clock_arrival [sta_pin $iterm] $clock]
        if {$arrival ne ""} {
          lappend macros $arrival
        }
      }
    }
  }
  set flops [lsort -real $flops]
  set macros [lsort -real $macros]
  set all [lsort -real [concat $flops $macros]]
  utl::info FLW 981 "$clock after the trim: [llength $flops] flops at [format %.1f [lindex $flops 0]] to\
    [format %.1f [lindex $flops end]] ps, [llength $macros] macros at [format %.1f [lindex $macros 0]] to\
    [format %.1f [lindex $macros end]] ps."
  if {[lindex $all 0] < $low || [lindex $all end] > $high} {
    utl::error FLW 982 "$clock insertion after the trim leaves $low to $high ps."
  }
}

# HOLD PASS
# On the trimmed tree's extracted wires, in every mode at both corners. Every
# cell and the clock nets are held, so the pass only adds buffers and no
# arrival moves. The buffers go into free sites with every other cell locked,
# and only their nets are routed again.
source [file join $lp_dir .. timing_modes.tcl]
setup_timing_modes [list read_spef $::env(RESULTS_DIR)/5_2_route_trim.spef]

# This stage reads no don't-use list of its own, so the flow's is applied once
# the scenes' Liberty is read.
set_dont_use $::env(DONT_USE_CELLS)

proc worst_hold {} {
  return [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
utl::info FLW 983 "Hold before the pass: [worst_hold] ps over every mode and corner."

# SETUP PASS
# Routing can leave a path a few ps short that the estimate met, such as the
# walker's table read into its queue. The logic cells of each path under
# SETUP_FLAVOR_MARGIN go from the regular to the low threshold flavor, which
# keeps their footprint and pins, so no wire changes. Flops, macros and the
# clock tree, the trim's, keep their cells. The paths are found again after
# each round, up to ten rounds.
proc data_cell {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL"} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} $master]} {
    return ""
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [llength [get_property [sta_pin $term] clocks]]} {
      return ""
    }
  }
  return $inst
}

set flavor_swaps 0
for {set round 0} {$round < 10 && [sta::worst_slack_cmd max] * 1e12 < $::env(SETUP_FLAVOR_MARGIN)} {incr round} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if {[$path_end slack] * 1e12 >= $::env(SETUP_FLAVOR_MARGIN)} {
      continue
    }
    foreach pin [[$path_end path] pins] {
      set inst [data_cell $pin]
      if {$inst eq ""} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {![regsub {_75t_R$} $name {_75t_L} faster]} {
        continue
      }
      set master [[ord::get_db] findMaster $faster]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr swapped
      }
    }
  }
  if {!$swapped} {
    break
  }
  incr flavor_swaps $swapped
}
utl::info FLW 972 "Setup pass: $flavor_swaps cells to the low flavor, worst setup slack\
  [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps over every mode and corner."

set start [dict create]
set held_insts {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [$inst getMaster]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# ROUNDS
# The pass times the nets that it changes on estimates, which can leave an
# endpoint under the margin once its buffer is routed. Each round is timed again
# on a new extraction, and what is still under the margin goes into the next.
foreach round {1 2 3} {
  set round_start [dict create]
  foreach inst [$block getInsts] {
    dict set round_start [$inst getName] 1
  }

  # Left to itself the router also pads endpoints that meet the margin, by
  # about the derates on their paths. ROUTE_HOLD_ARGS, set with the tools,
  # keeps the pass to the endpoints that miss it and every cell where it stands.
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -skip_pin_swap {*}$::env(ROUTE_HOLD_ARGS)

  set locked {}
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $round_start [$inst getName]]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }

  set touched [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  utl::info FLW 985 "Hold pass: [llength $added] buffers, [dict size $touched] nets routed again."
  if {![llength $added]} {
    break
  }

  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  if {[detailed_route_num_drvs] > 0} {
    utl::error FLW 986 "Routing after the hold pass left [detailed_route_num_drvs] violations."
  }

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_hold.spef
  read_spef $::env(RESULTS_DIR)/5_2_route_hold.spef
  foreach inst $added {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
  if {[sta::worst_slack_cmd min] * 1e12 >= $::env(ROUTE_HOLD_MARGIN)} {
    break
  }
}

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [dict get $start [$inst getName]] ne [$inst getMaster]} {
    utl::error FLW 984 "The hold pass resized [$inst getName]."
  }
}
utl::info FLW 988 "Hold after the pass: [worst_hold] ps over every mode and corner."
