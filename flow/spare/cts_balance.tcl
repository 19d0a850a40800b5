source [file join [file dirname [info script]] .. lp clock_tree_balance.tcl]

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
