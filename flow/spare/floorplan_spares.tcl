# SPARE CELL CLUSTERS

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(SPARE_REACH)
set keepout $::env(MACRO_KEEPOUT)

# Cells of a cluster in one row, west to east, each tie in the middle of the
# cells that it holds
set low_cells {
  flop_0  SDFHx1_ASAP7_75t_R
  nor2_0  NOR2x1_ASAP7_75t_R
  oai22_0 OAI22x1_ASAP7_75t_R
  tielo   TIELOx1_ASAP7_75t_R
  xor2_0  XOR2x1_ASAP7_75t_R
  oai22_1 OAI22x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  flop_1  SDFHx1_ASAP7_75t_R
}
set high_cells {
  nand2_0 NAND2x1_ASAP7_75t_R
  aoi22_0 AOI22x1_ASAP7_75t_R
  inv_0   INVx1_ASAP7_75t_R
  tiehi   TIEHIx1_ASAP7_75t_R
  inv_1   INVx1_ASAP7_75t_R
  inv_2   INVx1_ASAP7_75t_R
  buf_0   BUFx2_ASAP7_75t_R
  aoi22_1 AOI22x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# FLOORPLAN
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set tables {}
set fifo_x1 $core_x0
set bank_columns [dict create]
set banks_y0 $core_y1
set banks_y1 $core_y0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  switch [[$inst getMaster] getName] {
    fakeram7_2048x39 {
      lappend tables [list $x0 $x1 [microns [$box yMax]]]
    }
    fakeregfile_64x64 {
      set fifo_x1 [expr {max($fifo_x1, $x1)}]
    }
    fakeram7_256x256 {
      dict set bank_columns $x0 $x1
      set banks_y0 [expr {min($banks_y0, [microns [$box yMin]])}]
      set banks_y1 [expr {max($banks_y1, [microns [$box yMax]])}]
    }
  }
}
if {[llength $tables] != 2 || [dict size $bank_columns] != 4} {
  utl::error FLW 991 "Spare regions need two tables and four bank columns, found [llength $tables] and\
    [dict size $bank_columns]."
}
lassign [lsort -real -index 0 $tables] west_table east_table
set band_y0 [expr {[lindex $west_table 2] + $keepout}]
set strip_x0 [expr {max([lindex $east_table 1], $fifo_x1) + $keepout}]
set bank_edges [lsort -real -stride 2 -index 0 $bank_columns]

# REGIONS
# Each region as west x, south y, east x and north y. The band over the
# tables takes in the FIFO row, which has no rows, and the corner west of it.
set regions [dict create]
dict set regions west [list $core_x0 $core_y0 [expr {[lindex $west_table 0] - $keepout}] $band_y0]
dict set regions band [list $core_x0 $band_y0 [expr {[lindex $bank_edges 0] - $keepout}] $core_y1]
dict set regions walker [list [expr {[lindex $west_table 1] + $keepout}] $core_y0 \
  [expr {[lindex $east_table 0] - $keepout}] $band_y0]
foreach quad {a b} west_edge {1 5} east_edge {2 6} {
  dict set regions channel_$quad [list [expr {[lindex $bank_edges $west_edge] + $keepout}] \
    [expr {$banks_y0 - $keepout}] [expr {[lindex $bank_edges $east_edge] - $keepout}] [expr {$banks_y1 + $keepout}]]
}
set quad_edge [expr {([lindex $bank_edges 3] + [lindex $bank_edges 4]) / 2}]
dict set regions north_a [list $strip_x0 [expr {$banks_y1 + $keepout}] $quad_edge $core_y1]
dict set regions north_b [list $quad_edge [expr {$banks_y1 + $keepout}] $core_x1 $core_y1]
dict set regions south [list $strip_x0 $core_y0 $core_x1 [expr {$banks_y0 - $keepout}]]

# Clock of each region's spare flops, and the top instances of the registers
# that release 1.3 placed there. A module named in two regions counts half in
# each. The bond receiver lies over quad A, so the strip over quad B takes
# clk_pix: spare flops there on clk_bond stretched its tree by 20 ps, and the
# bond inputs' hold repair by some 1,000 buffers.
set region_clocks {
  west      pclk
  band      clk_pix
  walker    clk_pix
  channel_a clk_pix
  channel_b clk_pix
  north_a   clk_bond
  north_b   clk_pix
  south     clk_pix
}
set region_modules {
  west      {u_apb_registers u_reset_* u_clock_controller_pix u_test_clock_select}
  band      {u_crossing_fifo}
  walker    {u_defect_walker u_pixel_registers}
  channel_a {u_transpose_correct u_frame_banks}
  channel_b {u_transpose_correct}
  north_a   {u_bond_receiver u_clock_controller_bond}
  north_b   {}
  south     {u_raster_output}
}

# REGISTERS BY REGION
set registers [dict map {region modules} $region_modules {expr {0.0}}]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set top [lindex [split $name .] 0]
  set homes {}
  dict for {region modules} $region_modules {
    foreach pattern $modules {
      if {[string match $pattern $top]} {
        lappend homes $region
      }
    }
  }
  if {![llength $homes]} {
    utl::error FLW 992 "Register $name lies in no spare region."
  }
  foreach region $homes {
    dict set registers $region [expr {[dict get $registers $region] + 1.0 / [llength $homes]}]
  }
}

# PLACE RECTANGLES
# A soft blockage across a region's end, at a channel mouth, takes that end
# off the rectangle over which its clusters are spread.
set places [dict create]
dict for {region box} $regions {
  lassign $box x0 y0 x1 y1
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set bx0 [microns [$area xMin]]
    set bx1 [microns [$area xMax]]
    set by0 [microns [$area yMin]]
    set by1 [microns [$area yMax]]
    if {$bx0 > $x0 + 0.1 || $bx1 < $x1 - 0.1 || $by1 <= $y0 || $by0 >= $y1} {
      continue
    }
    if {$by0 <= $y0 + 0.1} {
      set y0 [expr {max($y0, $by1)}]
    } elseif {$by1 >= $y1 - 0.1} {
      set y1 [expr {min($y1, $by0)}]
    }
  }
  dict set places $region [list $x0 $y0 $x1 $y1]
}

# COUNTS
# Each region takes the fewest clusters on a grid that brings every point of
# it within reach, and more where its share of the registers asks for it.
proc grid_columns {width height count} {
  return [expr {max(1, min($count, round(sqrt($count * $width / $height))))}]
}

set least [dict create]
dict for {region box} $regions {
  lassign $box x0 y0 x1 y1
  set best 0
  for {set columns 1} {$columns <= 12} {incr columns} {
    set half_width [expr {($x1 - $x0) / $columns / 2}]
    if {$half_width >= $reach} {
      continue
    }
    set rows [expr {int(ceil(($y1 - $y0) / (2 * sqrt($reach ** 2 - $half_width ** 2))))}]
    if {!$best || $columns * $rows < $best} {
      set best [expr {$columns * $rows}]
    }
  }
  dict set least $region $best
}

set total $::env(SPARE_CLUSTERS)
set register_count [tcl::mathop::+ {*}[dict values $registers]]
set low 0.0
set high [expr {2.0 * $total / $register_count}]
for {set i 0} {$i < 40} {incr i} {
  set scale [expr {($low + $high) / 2}]
  set sum 0
  dict for {region count} $least {
    incr sum [expr {max($count, round($scale * [dict get $registers $region]))}]
  }
  if {$sum > $total} {
    set high $scale
  } else {
    set low $scale
  }
}
set counts [dict map {region count} $least {
  expr {max($count, round($low * [dict get $registers $region]))}
}]
set largest [lindex [lsort -stride 2 -index 1 -real -decreasing $registers] 0]
dict incr counts $largest [expr {$total - [tcl::mathop::+ {*}[dict values $counts]]}]

# FREE SPANS
# Free stretches of each row, in database units, less taps, blockages and
# all that is placed. The hook runs inside a procedure, so the procedures
# below share them as globals.
global spans origins row_height site_width
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spans [dict create]
set orients [dict create]
set origins [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
  dict set origins [$box yMin] [$box xMin]
}

proc take_span {y x0 x1} {
  global spans
  set kept {}
  foreach span [dict get $spans $y] {
    lassign $span a b
    if {$b <= $x0 || $a >= $x1} {
      lappend kept $span
      continue
    }
    if {$a < $x0} {
      lappend kept [list $a $x0]
    }
    if {$b > $x1} {
      lappend kept [list $x1 $b]
    }
  }
  dict set spans $y $kept
}

proc take_box {box} {
  global spans row_height
  dict for {y list} $spans {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      take_span $y [$box xMin] [$box xMax]
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    take_box [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  take_box [$blockage getBBox]
}

# Lower left corner, on a site, of the free stretch of a row nearest to a
# cluster's center
proc free_place {center_x center_y width} {
  global spans origins row_height site_width
  set best ""
  set best_cost 1e18
  dict for {y row_spans} $spans {
    if {abs($y + $row_height / 2 - $center_y) > 20000} {
      continue
    }
    foreach span $row_spans {
      lassign $span a b
      if {$b - $a < $width} {
        continue
      }
      set origin [dict get $origins $y]
      set x [expr {min(max($center_x - $width / 2, $a), $b - $width)}]
      set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
      if {$x + $width > $b} {
        incr x -$site_width
      }
      if {$x < $a} {
        continue
      }
      set cost [expr {hypot($x + $width / 2 - $center_x, $y + $row_height / 2 - $center_y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  return $best
}

# UNGATED CLOCK NETS
# The net of each clock that the most of its flops share outside the clock
# gates of the RTL
set ungated [dict create]
foreach clock [lsort -unique [dict values $region_clocks]] {
  set loads [dict create]
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set pin [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set gated 0
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {!$gated} {
      dict incr loads [[$pin getNet] getName]
    }
  }
  if {![dict size $loads]} {
    utl::error FLW 993 "No flop of $clock is clocked outside a clock gate."
  }
  dict set ungated $clock [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $loads] 0]]
}

# CLUSTERS
set width 0
foreach {role master} [concat $low_cells $high_cells] {
  incr width [[$db findMaster $master] getWidth]
}
set index 0
set cells 0
set area 0
set centers {}
dict for {region count} $counts {
  set clock [dict get $region_clocks $region]
  set clock_net [dict get $ungated $clock]
  lassign [dict get $places $region] x0 y0 x1 y1
  set columns [grid_columns [expr {$x1 - $x0}] [expr {$y1 - $y0}] $count]
  set rows [expr {int(ceil(double($count) / $columns))}]
  for {set n 0} {$n < $count} {incr n} {
    set row [expr {$n / $columns}]
    set in_row [expr {$row < $rows - 1 ? $columns : $count - $columns * ($rows - 1)}]
    set center_x [expr {$x0 + ($n % $columns + 0.5) * ($x1 - $x0) / $in_row}]
    set center_y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
    set place [free_place [expr {round($center_x * $dbu)}] [expr {round($center_y * $dbu)}] $width]
    if {$place eq ""} {
      utl::error FLW 994 "No free place for a spare cluster near ([format %.1f $center_x], [format %.1f $center_y])\
        in the $region region."
    }
    lassign $place x y
    set name [format "spare_%02d" $index]
    set nets [dict create low [odb::dbNet_create $block ${name}_low] high [odb::dbNet_create $block ${name}_high]]

    set cell_x $x
    foreach {role master_name} [concat $low_cells $high_cells] {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient [dict get $orients $y]
      $inst setLocation $cell_x $y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      incr cells
      incr area [expr {[$master getWidth] * [$master getHeight]}]
      set level [expr {[dict exists $low_cells $role] ? "low" : "high"}]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [string match "tie*" $role])} {
          $iterm connect [dict get $nets $level]
        }
      }

      # The tree builder cannot hang a dont_touch flop on its leaves, so the
      # flops are kept only once the tree is built.
      if {![string match "flop_*" $role]} {
        $inst setDoNotTouch 1
      }
    }
    take_span $y $x $cell_x

    # A dont_touch net takes no new pins, so the ties' nets are kept last.
    dict for {level net} $nets {
      $net setDoNotTouch 1
    }
    lappend centers [list [expr {$x + $width / 2}] [expr {$y + $row_height / 2}]]
    utl::info FLW 995 "$name in the $region region at ([format %.2f [microns $x]], [format %.2f [microns $y]]),\
      flops on $clock ([$clock_net getName])."
    incr index
  }
}

# REVISION TIES
# Each revision bit's two ties abut on fixed sites beside the read data port
# of the same bit, so that a metal change moves the bit from one tie to the
# other by a short wire. Left to the placer, the tie that drives nothing goes
# to the middle of the die, some 150 um from its partner.
for {set bit 0} {$bit < 8} {incr bit} {
  set pair {}
  foreach level {high low} {
    set inst [$block findInst u_apb_registers.u_revision.u_bit${bit}_$level]
    if {$inst eq "NULL"} {
      utl::error FLW 945 "No revision tie u_apb_registers.u_revision.u_bit${bit}_$level."
    }
    lappend pair $inst
  }
  set pin [[$block findBTerm "apb_prdata\[$bit\]"] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set pair_width [expr {[[[lindex $pair 0] getMaster] getWidth] + [[[lindex $pair 1] getMaster] getWidth]}]
  set place [free_place [expr {[$core xMin] + 4 * $dbu}] $pin_y $pair_width]
  if {$place eq ""} {
    utl::error FLW 946 "No free place for revision bit $bit's ties."
  }
  lassign $place x y
  set cell_x $x
  foreach inst $pair {
    $inst setOrient [dict get $orients $y]
    $inst setLocation $cell_x $y
    $inst setPlacementStatus FIRM
    incr cell_x [[$inst getMaster] getWidth]
  }
  take_span $y $x $cell_x
  utl::info FLW 947 "Revision bit $bit's ties at ([format %.2f [microns $x]], [format %.2f [microns $y]])."
}
global_connect

# FIGURES
# Reach is sampled every micron along every fourth row.
set farthest 0
set uncovered 0
set samples 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set sample_y [expr {[$box yMin] + $row_height / 2}]
  if {([$box yMin] / $row_height) % 4} {
    continue
  }
  for {set sample_x [$box xMin]} {$sample_x < [$box xMax]} {incr sample_x $dbu} {
    set nearest 1e18
    foreach center $centers {
      set nearest [expr {min($nearest, hypot([lindex $center 0] - $sample_x, [lindex $center 1] - $sample_y))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > $reach * $dbu} {
      incr uncovered
    }
    incr samples
  }
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match "TAPCELL*" [$master getName]]} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
utl::info FLW 996 "$index spare clusters of [expr {$cells / $index}] cells,\
  [format %.1f [expr {$area / double($dbu * $dbu)}]] um2, [format %.1f [expr {100.0 * $area / ($cell_area - $area)}]]%\
  of the netlist's cell area."
dict for {region count} $counts {
  utl::info FLW 997 "$region: $count clusters, at least [dict get $least $region] for reach,\
    for [format %.0f [dict get $registers $region]] registers."
}
utl::info FLW 998 "Row farthest from a cluster: [format %.1f [microns $farthest]] um;\
  [format %.2f [expr {100.0 * $uncovered / $samples}]]% of the samples lie beyond $reach um."
