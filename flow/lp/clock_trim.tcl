# CLOCK TRIM
# The tree was balanced on estimated wires, which put the routed insertion some
# 10 to 20 ps lower, and macro branches up to 15 ps off. On the extracted routes
# the cells at the root and on the macro branches are trimmed by swapping their
# threshold flavor, which keeps their layout, so no wire moves.

set flow_dir [file dirname [info script]]
source [file join $flow_dir .. clock_arrivals.tcl]
set block [ord::get_db_block]
set flavors {SL L R}                 ;# fastest first

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_trim.spef
read_spef $::env(RESULTS_DIR)/5_2_route_trim.spef
set_propagated_clock [all_clocks]

proc flavor {inst} {
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor
  return $flavor
}

# The clock cells are kept from repair, and are let go only for the swap.
proc set_flavor {inst flavor} {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] "_ASAP7_75t_$flavor" name
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $name]
  $inst setDoNotTouch 1
}

# ROOT DELAY
# The cells from the port to the first branch of the tree, the root delay and
# the tree's root buffer, take every mix of flavors; the one whose flop mean
# comes nearest the target is kept.
foreach {clock target} $::env(CLOCK_FLOP_INSERTION) {
  set cells {}
  set net [[$block findBTerm $clock] getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    set net [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
  }
  set mixes {{}}
  foreach cell $cells {
    set longer {}
    foreach mix $mixes {
      foreach flavor $flavors {
        lappend longer [concat $mix $flavor]
      }
    }
    set mixes $longer
  }
  set best ""
  set best_error 1e9
  foreach mix $mixes {
    foreach cell $cells flavor $mix {
      set_flavor $cell $flavor
    }
    set mean [mean_arrival $clock]
    if {abs($mean - $target) < $best_error} {
      set best_error [expr {abs($mean - $target)}]
      set best $mix
      set best_mean $mean
    }
  }
  foreach cell $cells flavor $best {
    set_flavor $cell $flavor
  }
  utl::info FLW 961 "$clock: [llength $cells] root cells in [join $best {, }], flop insertion\
    [format %.1f $best_mean] ps against $target ps."
}

# MACRO BRANCHES
# From the macro back to the tap, each branch cell is slowed a flavor at a time
# while that brings the macro nearer its target. A gated macro's branch
# ends at its gate's clock pin, and the gate itself keeps its flavor.
proc branch_net {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match "ICG*" [[[$term getInst] getMaster] getName]]} {
      return [[[$term getInst] findITerm CLK] getNet]
    }
  }
  return $net
}

set flop_means {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set net [branch_net $net]
    if {![string match "macro_clock_*" [$net getName]]} {
      continue
    }
    set pin [sta_pin $iterm]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    if {![dict exists $flop_means $clock]} {
      dict set flop_means $clock [mean_arrival $clock]
    }
    set target [expr {[dict get $flop_means $clock] - $::env(CLOCK_MACRO_LEAD)}]

    # The branch, macro end first
    set branch {}
    while {[string match "macro_clock_*" [$net getName]]} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      lappend branch $driver
      set net [[lindex [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
    }

    set arrival [clock_arrival $pin $clock]
    foreach cell $branch {
      foreach flavor [lrange $flavors [expr {[lsearch $flavors [flavor $cell]] + 1}] end] {
        if {$arrival >= $target} {
          break
        }
        set previous [flavor $cell]
        set_flavor $cell $flavor
        set slower [clock_arrival $pin $clock]
        if {abs($slower - $target) < abs($arrival - $target)} {
          set arrival $slower
        } else {
          set_flavor $cell $previous
          break
        }
      }
    }
    utl::info FLW 962 "[$inst getName]/[[$iterm getMTerm] getName] ($clock):\
      [format %.1f $arrival] ps against [format %.1f $target] ps."
  }
}
