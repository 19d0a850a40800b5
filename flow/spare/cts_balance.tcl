source [file join [file dirname [info script]] .. lp clock_tree_balance.tcl]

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
