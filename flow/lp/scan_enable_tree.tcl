# SCAN ENABLE TREE
# test_se reaches every scan flop's SE pin, about 8,800 of them, and the test
# enable of every clock gate that the RTL puts ahead of a macro or a register
# group. The pins are
# split by location into groups, each driven by a buffer at its center, and
# those buffers are grouped again up to one root on the port's net. The clock
# controllers and the scan output gates stay on the port's net, because they
# need test_se within 1 ns of the port, while hold repair pads the root alone
# against the scan_clk insertion (interface, Test protocol).

# Group size and buffer of each level, from the flops up
set tree_levels {
  48 BUFx4_ASAP7_75t_R
  16 BUFx6f_ASAP7_75t_R
  16 BUFx12f_ASAP7_75t_R
}

proc split_by_location {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

set block [ord::get_db_block]
set port_net [[$block findBTerm test_se] getNet]
if {$port_net eq "NULL"} {
  utl::error FLW 925 "test_se has no net; the scan chains must be stitched first."
}

# FLOP AND GATE PINS
set items {}
foreach iterm [$port_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "SE" && ([string match "SDF*" $master] || [string match "ICG*" $master])} {
    lappend items [iterm_location $iterm]
  }
}
if {![llength $items]} {
  utl::error FLW 926 "No scan enable pin is on the test_se net."
}
set pin_count [llength $items]

# LEVELS
set level 0
foreach {size cell} $tree_levels {
  set master [[ord::get_db] findMaster $cell]
  set groups [split_by_location $items $size]
  set items {}
  set index 0
  foreach group $groups {
    # Cell and net names differ, since a parasitics file maps both in one table.
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    set x 0
    set y 0
    foreach item $group {
      lassign $item item_x item_y iterm
      $iterm disconnect
      $iterm connect $net
      incr x $item_x
      incr y $item_y
    }
    set count [llength $group]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    lappend items [iterm_location [$buffer findITerm A]]
    incr index
  }
  utl::info FLW 927 "Scan enable level $level: [llength $groups] $cell."
  incr level
  if {[llength $items] == 1} {
    break
  }
}
if {[llength $items] != 1} {
  utl::error FLW 928 "The scan enable tree has [llength $items] roots; add a level."
}
[lindex $items 0 2] connect $port_net
utl::info FLW 929 "Scan enable tree: $pin_count pins in $level levels."

# The new buffers' supply pins join the grid's nets.
global_connect
