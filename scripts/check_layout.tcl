# SLVT share and utilization of the routed block. Taps, fillers and decaps
# are physical only and count in neither figure. The check exits 1 on a miss
# and 2 if it cannot run. With LAYOUT_SELF_TEST set, every cell with an SLVT
# twin is swapped to it first, and the check must then fail.
set max_slvt_share 0.25
set physical_only {TAPCELL* FILLER* DECAP*}

if {![file exists $::env(LAYOUT_DB)]} {
  puts "ERROR: no file $::env(LAYOUT_DB)"
  exit 2
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc physical_only {name} {
  foreach pattern $::physical_only {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SELF-TEST
if {[info exists ::env(LAYOUT_SELF_TEST)]} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [physical_only $name]} {
      continue
    }
    if {[regsub {_ASAP7_75t_[RL]$} $name {_ASAP7_75t_SL} twin]} {
      set master [$db findMaster $twin]
      $inst setDoNotTouch 0
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
  }
  puts "self-test: $swapped cells swapped to SLVT"
}

# CELLS AND AREA
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[physical_only $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match "*_SL" $name]} {
    incr slvt
  }
}
set core_area [expr {double([[$block getCoreArea] area]) / ($micron * $micron)}]
if {$cells == 0 || $core_area <= 0} {
  puts "ERROR: no cells or no core in $::env(LAYOUT_DB)"
  exit 2
}

# FIGURES
set share [expr {double($slvt) / $cells}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "cells %d, SLVT %d (%.1f%%, at most %.0f%%)" $cells $slvt [expr {100 * $share}] \
  [expr {100 * $max_slvt_share}]]
puts [format "core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_area $cell_area $macro_area [expr {100 * $utilization}]]
if {$share > $max_slvt_share} {
  puts "FAIL: SLVT share [format %.1f%% [expr {100 * $share}]] over [expr {100 * $max_slvt_share}]%"
  exit 1
}
puts "PASS"
