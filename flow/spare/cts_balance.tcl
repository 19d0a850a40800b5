source [file join [file dirname [info script]] .. lp clock_tree_balance.tcl]

# LATE MACRO BRANCHES
# The tap search takes its taps at the loads of the tree's nets. A macro that
# lies far from every load of the early nets ends late, beyond what the trim
# can take back: the FIFO's read clocks in the north-west corner lie about
# 145 um from the root buffer but over 250 um from its loads. Such a pin is
# searched again with the outputs of the tree's buffers as taps too. The
# search aims 30 ps early, and delay cells beside the pin, up to three, then
# bring the branch to the target, since a branch cell adds only about 12 ps.
# The branch nearest the aim is kept, the old one included.
proc branch_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match "macro_clock_*" [$driver getName]]} {
      break
    }
    set cells [linsert $cells 0 [$driver getName]]
    set net "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set net [$term getNet]
      }
    }
  }
  return $cells
}

# The tree is kept from here on, branch cells and gates alike, and a kept cell
# takes no disconnection.
proc drop_kept_branch {iterm cells} {
  set load [$iterm getInst]
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  foreach name $cells {
    [[ord::get_db_block] findInst $name] setDoNotTouch 0
  }
  drop_branch $iterm $cells
  $load setDoNotTouch $kept
}

proc build_kept_branch {iterm net length x y name} {
  set load [$iterm getInst]
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  set cells [build_branch $iterm $net $length $x $y $name]
  $load setDoNotTouch $kept
  return $cells
}

proc driver_taps {root macro_x macro_y clock} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set taps {}
  foreach net [tree_nets $root] {
    if {[string match "macro_clock_*" [$net getName]]} {
      continue
    }
    foreach term [$net getITerms] {
      if {![$term isOutputSignal] || ![regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} {
        continue
      }
      lassign [iterm_center $term] x y
      set distance [expr {(abs($x - $macro_x) + abs($y - $macro_y)) / double($dbu)}]
      set arrival [clock_arrival [sta_pin $term] $clock]
      if {$distance <= 250.0 && $arrival ne ""} {
        lappend taps [list $net $distance $arrival $x $y]
      }
    }
  }
  return $taps
}

set late_branches 0
foreach item $macro_clock_pins {
  lassign $item iterm root clocks macro_iterm
  set clock [lindex $clocks 0]
  set target [expr {[mean_arrival $clock] - $::env(CLOCK_MACRO_LEAD) - $::env(CLOCK_TRIM_ROOM)}]
  set old_arrival [clock_arrival [sta_pin $macro_iterm] $clock]
  if {$old_arrival - $target <= $::env(CLOCK_TRIM_ROOM)} {
    continue
  }
  set aim [expr {$target - 30.0}]
  set cells [branch_cells $iterm]
  set first [$block findInst [lindex $cells 0]]
  set old_net ""
  foreach term [$first getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      set old_net [$term getNet]
    }
  }
  lassign [$first getLocation] old_x old_y
  set best [list $old_net [llength $cells] $old_x $old_y]
  set best_error [expr {abs($old_arrival - $aim)}]
  drop_kept_branch $iterm $cells
  lassign [iterm_center $iterm] macro_x macro_y
  set taps [concat [driver_taps $root $macro_x $macro_y $clock] [tree_taps $root $macro_x $macro_y $clock]]
  set tried {}
  set bias 0.0
  for {set round 0} {$round < 8 && $best_error > 4.0} {incr round} {
    set choice ""
    set choice_cost 1e9
    foreach tap $taps {
      lassign $tap net distance arrival x y
      set shortest [expr {max(2, int(ceil($distance / 50.0)))}]
      foreach length [list $shortest [expr {$shortest + 1}]] {
        if {"[$net getName] $x $y $length" in $tried} {
          continue
        }
        set guess [expr {$arrival + 25.0 * $length + 0.2 * $distance + $bias}]
        set cost [expr {abs($guess - $aim) + 0.05 * $distance}]
        if {$cost < $choice_cost} {
          set choice_cost $cost
          set choice [list $net $length $x $y $guess]
        }
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice net length x y guess
    lappend tried "[$net getName] $x $y $length"
    set trial_cells [build_kept_branch $iterm $net $length $x $y "macro_clock_late_${late_branches}_$round"]
    estimate_parasitics -placement
    set arrival [clock_arrival [sta_pin $macro_iterm] $clock]
    drop_kept_branch $iterm $trial_cells
    set bias [expr {$bias + $arrival - $guess}]
    if {abs($arrival - $aim) < $best_error} {
      set best_error [expr {abs($arrival - $aim)}]
      set best [list $net $length $x $y]
    }
  }
  lassign $best net length x y
  set new_cells [build_kept_branch $iterm $net $length $x $y "macro_clock_late_$late_branches"]
  estimate_parasitics -placement
  set arrival [clock_arrival [sta_pin $macro_iterm] $clock]
  set delays 0
  while {$target - $arrival > 4.0 && $delays < 3} {
    lassign [iterm_center $iterm] pin_x pin_y
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    set name "macro_clock_late_delay_${late_branches}_$delays"
    set cell [insert_buffer -load_pins [sta_pin $iterm] -buffer_cell [lindex $::env(CLOCK_DELAY_CELLS) 0] \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] -buffer_name $name -net_name $name]
    $load setDoNotTouch $kept
    set cell [$block findInst [get_name $cell]]
    mark_clock_net $cell
    estimate_parasitics -placement
    set best_master ""
    foreach master $::env(CLOCK_DELAY_CELLS) {
      $cell swapMaster [[ord::get_db] findMaster $master]
      set trial [clock_arrival [sta_pin $macro_iterm] $clock]
      if {$best_master eq "" || abs($trial - $target) < abs($best_trial - $target)} {
        set best_master $master
        set best_trial $trial
      }
    }
    $cell swapMaster [[ord::get_db] findMaster $best_master]
    lappend new_cells [$cell getName]
    set arrival $best_trial
    incr length
    incr delays
  }
  foreach cell $new_cells {
    [$block findInst $cell] setDoNotTouch 1
  }
  utl::info FLW 968 "[[$macro_iterm getInst] getName]/[[$macro_iterm getMTerm] getName] ($clock):\
    [format %.1f $old_arrival] ps against [format %.1f $target] ps, now $length cells from [$net getName],\
    [format %.1f $arrival] ps."
  incr late_branches
}
if {$late_branches} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
utl::info FLW 969 "$late_branches late macro branches built again."

# SHORT MACRO BRANCHES
# The tap search tries eight branches a macro pin and keeps the nearest. Where
# even that leaves the pin more than the trim's room early, the trim after
# routing, which only changes the branch cells' threshold flavor, cannot bring
# it into the macros' window (a FIFO read clock at 5 cells from the root net,
# 19.5 ps early here, ended at 283.3 ps against the 285 ps floor). Such a
# branch takes one more cell beside its pin, of the delay cell size that brings
# it nearest the target that the search aimed at. The flops' tree is not
# touched.
set short_branches 0
foreach item $macro_clock_pins {
  lassign $item iterm root clocks macro_iterm
  set clock [lindex $clocks 0]
  set target [expr {[dict get $flop_means $clock] - $::env(CLOCK_MACRO_LEAD) - $::env(CLOCK_TRIM_ROOM)}]
  set arrival [clock_arrival [sta_pin $macro_iterm] $clock]
  if {$target - $arrival <= $::env(CLOCK_TRIM_ROOM)} {
    continue
  }
  lassign [iterm_center $iterm] x y
  set load [$iterm getInst]
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  set name "macro_clock_delay_$short_branches"
  set cell [insert_buffer -load_pins [sta_pin $iterm] -buffer_cell [lindex $::env(CLOCK_DELAY_CELLS) 0] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name]
  $load setDoNotTouch $kept
  set cell [$block findInst [get_name $cell]]
  mark_clock_net $cell
  estimate_parasitics -placement
  set best ""
  foreach master $::env(CLOCK_DELAY_CELLS) {
    $cell swapMaster [[ord::get_db] findMaster $master]
    set trial [clock_arrival [sta_pin $macro_iterm] $clock]
    if {$best eq "" || abs($trial - $target) < abs($best_arrival - $target)} {
      set best $master
      set best_arrival $trial
    }
  }
  $cell swapMaster [[ord::get_db] findMaster $best]
  $cell setDoNotTouch 1
  utl::info FLW 963 "[[$macro_iterm getInst] getName]/[[$macro_iterm getMTerm] getName] ($clock):\
    [format %.1f $arrival] ps against [format %.1f $target] ps, one $best brings it to [format %.1f $best_arrival] ps."
  incr short_branches
}
if {$short_branches} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
utl::info FLW 964 "$short_branches macro branches given one more cell."

# SPARE FLOPS
# The tree builder has hung them on its leaves, so from here on they are kept
# like the other spare cells.
set block [ord::get_db_block]
set spare_pins [dict create]
foreach inst [$block getInsts] {
  if {[string match "spare_*_flop_*" [$inst getName]]} {
    $inst setDoNotTouch 1
    set pin [sta_pin [$inst findITerm CLK]]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
      utl::warn FLW 987 "[$inst getName] is clocked by [llength $clocks] clocks."
      continue
    }
    dict lappend spare_pins $clocks $pin
  }
}

# Arrivals by domain, beside those of the domain's other flops
dict for {clock pins} $spare_pins {
  set timed [lsort -real -index 0 [lmap pin $pins {list [clock_arrival $pin $clock] [get_full_name $pin]}]]
  set spares [lmap item $timed {lindex $item 0}]
  set others {}
  foreach pin [flop_clock_pins $clock] {
    if {![string match "spare_*" [get_full_name $pin]]} {
      lappend others [clock_arrival $pin $clock]
    }
  }
  set others [lsort -real [lsearch -all -inline -not $others {}]]
  utl::info FLW 990 "$clock: [llength $pins] spare flops at [format %.1f [lindex $spares 0]] to\
    [format %.1f [lindex $spares end]] ps (latest [lindex $timed end 1]), mean [format %.1f [expr {[tcl::mathop::+ {*}$spares] / [llength $spares]}]] ps;\
    other flops [format %.1f [lindex $others 0]] to [format %.1f [lindex $others end]] ps."
}
