# deliberate test bug with SPARE_CASE: unclocked ties the clock of one spare flop
# of clk_pix, early clocks it from the domain's root ahead of the tree, and
# chained puts it into a scan chain. A database without spares first gets seven
# good clusters and the revision ties, and with no SPARE_CASE that is all.
set start $::env(SPARE_START_DB)
set case [expr {[info exists ::env(SPARE_CASE)] ? $::env(SPARE_CASE) : ""}]
if {$case ni {"" unclocked early chained}} {
  puts "ERROR: SPARE_CASE $case is not unclocked, early or chained"
  exit 2
}
read_db $start
set block [ord::get_db_block]
set db [ord::get_db]
set existing {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend existing $inst
  }
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    puts "ERROR: no master $name"
    exit 2
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# LEAF NETS
# Nets of each domain's tree, from its root through buffers and inverters
# alone, that reach flop clock pins. A placed layout without a tree has the
# root's own net as its one leaf.
set roots {pix u_clock_controller_pix.u_join bond u_clock_controller_bond.u_join pclk u_test_clock_select.u_select}
set leaves [dict create]
set root_net [dict create]
foreach {domain root} $roots {
  set net [output_net [$block findInst $root]]
  dict set root_net $domain $net
  set pending [list $net]
  dict set leaves $domain {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $load_master]} {
        lappend pending [output_net $load]
      } elseif {[regexp {^(SDF|DFF)} $load_master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $load
      }
    }
    foreach flop $flops {
      dict lappend leaves $domain [list $net $flop]
    }
  }
  if {![llength [dict get $leaves $domain]]} {
    puts "ERROR: no leaf net of $domain from $root"
    exit 2
  }
}

# CLUSTERS
# Four clusters on clk_pix, two on clk_bond and one on pclk, each beside a
# flop spread over its domain and clocked from that flop's leaf
set plan [expr {[llength $existing] ? {} : {pix 4 bond 2 pclk 1}}]
set kinds {
  flop_0 SDFHx1_ASAP7_75t_R flop_1 SDFHx1_ASAP7_75t_R nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R inv INVx1_ASAP7_75t_R aoi AOI22x1_ASAP7_75t_R
  oai OAI22x1_ASAP7_75t_R xor XOR2x1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# FREE SITES
# Gaps in the rows between placed cells, outside the macros' keep-outs. Fill
# and decap cells count as free, and a spare put over them takes their place.
set halo [expr {5 * [$block getDbUnitsPerMicron]}]
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set taken [dict create]
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    dict lappend fillers [$box yMin] $inst
  } else {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set first_row [lindex [$block getRows] 0]
set site_width [$first_row getSpacing]
set row_height [[$first_row getSite] getHeight]
set gaps {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x0 y
  set x1 [expr {$x0 + [$row getSiteCount] * [$row getSpacing]}]
  set blocked 0
  foreach box $halos {
    lassign $box hx0 hy0 hx1 hy1
    if {$y + $row_height > $hy0 && $y < $hy1 && $x1 > $hx0 && $x0 < $hx1} {
      set blocked 1
    }
  }
  if {$blocked} {
    continue
  }
  set used [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
  set start $x0
  foreach span $used {
    lassign $span from to
    if {$to <= $x0 || $from >= $x1} {
      continue
    }
    if {$from > $start} {
      lappend gaps [list $y $start $from [$row getOrient]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $x1} {
    lappend gaps [list $y $start $x1 [$row getOrient]]
  }
}

# The nearest gap to the anchor that holds the cell
proc place_near {inst anchor} {
  global gaps fillers site_width
  lassign [$anchor getLocation] ax ay
  set width [[$inst getMaster] getWidth]
  set best -1
  set best_distance 1e18
  set index 0
  foreach gap $gaps {
    lassign $gap y x0 x1
    if {$x1 - $x0 >= $width} {
      set x [expr {min(max($ax, $x0), $x1 - $width)}]
      set x [expr {$x0 + ($x - $x0) / $site_width * $site_width}]
      set distance [expr {abs($x - $ax) + abs($y - $ay)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
        set best_x $x
      }
    }
    incr index
  }
  if {$best < 0} {
    puts "ERROR: no free sites for [$inst getName]"
    exit 2
  }
  lassign [lindex $gaps $best] y x0 x1 orient
  set x $best_x
  set rest {}
  if {$x > $x0} {
    lappend rest [list $y $x0 $x $orient]
  }
  if {$x + $width < $x1} {
    lappend rest [list $y [expr {$x + $width}] $x1 $orient]
  }
  set gaps [lreplace $gaps $best $best {*}$rest]
  if {[dict exists $fillers $y]} {
    set kept {}
    foreach filler [dict get $fillers $y] {
      set box [$filler getBBox]
      if {[$box xMax] > $x && [$box xMin] < $x + $width} {
        odb::dbInst_destroy $filler
      } else {
        lappend kept $filler
      }
    }
    dict set fillers $y $kept
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc connect_supplies {inst} {
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect $::vdd }
      GROUND { $iterm connect $::vss }
    }
  }
}

set cluster 0
set flops_made {}
foreach {domain count} $plan {
  set domain_leaves [dict get $leaves $domain]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $domain_leaves [expr {$index * [llength $domain_leaves] / $count}]] leaf anchor
    set prefix spare_$cluster
    set high [odb::dbInst_create $block [master TIEHIx1_ASAP7_75t_R] ${prefix}_tie_high]
    set low [odb::dbInst_create $block [master TIELOx1_ASAP7_75t_R] ${prefix}_tie_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    [$high findITerm H] connect $high_net
    [$low findITerm L] connect $low_net
    foreach tie [list $high $low] {
      place_near $tie $anchor
      connect_supplies $tie
    }
    foreach {kind cell} $kinds {
      set inst [odb::dbInst_create $block [master $cell] ${prefix}_$kind]
      place_near $inst $anchor
      connect_supplies $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          $iterm connect $leaf
        } elseif {$kind in {nand oai}} {
          $iterm connect $high_net
        } else {
          $iterm connect $low_net
        }
      }
      if {[string match flop_* $kind]} {
        lappend flops_made $inst
      }
    }
    puts "cluster $prefix on $domain leaf [$leaf getName] beside [$anchor getName]"
    incr cluster
  }
}

# REVISION TIES
# Sixteen tie cells under u_apb_registers, as the revision code has them
set anchor ""
foreach inst [$block getInsts] {
  if {[string match u_apb_registers.* [$inst getName]]} {
    set anchor $inst
    break
  }
}
for {set bit 0} {$bit < ([llength $existing] ? 0 : 8)} {incr bit} {
  foreach {value cell} {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R} {
    set tie [odb::dbInst_create $block [master $cell] u_apb_registers.u_revision_code.u_bit_${bit}_$value]
    place_near $tie $anchor
    connect_supplies $tie
  }
}

# BROKEN CASES
# The victim is the first spare flop whose clock comes from the clk_pix root.
proc root_of {net} {
  global root_net
  for {set steps 0} {$steps < 100 && $net ne "NULL"} {incr steps} {
    dict for {domain root} $root_net {
      if {$net eq $root} {
        return $domain
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]] || [$inst findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}
# The flow marks spare cells and their tie nets don't-touch, which the
# rewiring below lifts.
proc rewire {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
}

set victim ""
foreach inst [concat $flops_made $existing] {
  if {[root_of [[$inst findITerm CLK] getNet]] eq "pix"} {
    set victim $inst
    break
  }
}
if {$case ne "" && $victim eq ""} {
  puts "ERROR: no spare flop on the clk_pix tree"
  exit 2
}
if {$victim ne ""} {
  set victim_clock [$victim findITerm CLK]
}
switch $case {
  unclocked {
    set tie [[$victim findITerm D] getNet]
    rewire $victim_clock $tie
    puts "case unclocked: [$victim getName] clocked from [$tie getName], its D pin's tie"
  }
  early {
    rewire $victim_clock [dict get $root_net pix]
    puts "case early: [$victim getName] clocked from [[dict get $root_net pix] getName], the root's net"
  }
  chained {
    # The spare goes between two neighbours of a chain, the first flop whose
    # scan input another flop drives straight, both on the spare's clock net
    # where there are such.
    set head ""
    set clock_net [$victim_clock getNet]
    foreach same_net {1 0} {
      foreach inst [$block getInsts] {
        if {![string match "SDF*" [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
            || ($same_net && [[$inst findITerm CLK] getNet] ne $clock_net)} {
          continue
        }
        set next [$inst findITerm SI]
        if {[$next getNet] eq "NULL"} {
          continue
        }
        set driver [[$next getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match "SDF*" [[[$driver getInst] getMaster] getName]]
            && (!$same_net || [[[$driver getInst] findITerm CLK] getNet] eq $clock_net)} {
          set head [$driver getInst]
          break
        }
      }
      if {$head ne ""} {
        break
      }
    }
    if {$head eq ""} {
      puts "ERROR: no flop whose scan input another flop drives"
      exit 2
    }
    set head_out [$next getNet]
    set spare_out [odb::dbNet_create $block spare_0_chained]
    rewire [$victim findITerm QN] $spare_out
    rewire [$victim findITerm SI] $head_out
    rewire [$victim findITerm SE] [[$head findITerm SE] getNet]
    rewire $next $spare_out
    puts "case chained: [$victim getName] between [$head getName] and [[$next getInst] getName]"
  }
}

# OUTPUTS
write_db $::env(SPARE_DB)
if {[info exists ::env(SPARE_DEF)]} {
  write_def $::env(SPARE_DEF)
}
if {[info exists ::env(SPARE_NETLIST)]} {
  set physical {}
  foreach lib [$db getLibs] {
    foreach cell [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
        lappend physical [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(SPARE_NETLIST)
}
puts "spare clusters added: $cluster, spare flops added: [llength $flops_made], spare flops before: [llength $existing]"
