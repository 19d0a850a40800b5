# INPUTS
foreach name {ECO_START_DB ECO_TABLES ECO_START_CHAINS ECO_JOIN_DB ECO_PLACE_DB ECO_CHAINS ECO_NEW_CELLS} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
foreach file [list $::env(ECO_START_DB) $::env(ECO_START_CHAINS) $::env(ECO_TABLES)cells.tsv \
                $::env(ECO_TABLES)pins.tsv $::env(ECO_TABLES)replaced.tsv] {
  if {![file exists $file]} {
    puts "ERROR: no file $file"
    exit 2
  }
}

proc read_table {path} {
  set rows {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      lappend rows [split $line "\t"]
    }
  }
  close $file
  return $rows
}

read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set start_insts [$block getInsts]

# JOIN
# New cells and nets from the join tables, then the pins of release 1.0's
# cells that the added terms take over.
set new_insts {}
set new_flops {}
foreach row [read_table $::env(ECO_TABLES)cells.tsv] {
  lassign $row name master_name role
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error ECO 1 "No cell $master_name for $name."
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  if {$role eq "register"} {
    lappend new_flops $inst
  }
}

proc net_named {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match "eco*" $name]} {
      utl::error ECO 2 "Release 1.0 has no net $name."
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

foreach row [read_table $::env(ECO_TABLES)pins.tsv] {
  lassign $row name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm connect [net_named $block $net_name]
}

set replaced 0
foreach row [read_table $::env(ECO_TABLES)replaced.tsv] {
  lassign $row name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 3 "Release 1.0 has no cell $name."
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [net_named $block $net_name]
  incr replaced
}

global_connect
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      utl::error ECO 4 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is open after global_connect."
    }
  }
}
utl::info ECO 10 "Joined [llength $new_insts] cells, [llength $new_flops] of them registers; $replaced pins of release 1.0 moved to added terms."
write_db $::env(ECO_JOIN_DB)

# PLACEMENT TARGETS
# Each new cell goes to the middle of the pins that its nets join, found by
# repeated averaging, since cones of new cells chain between release 1.0's pins.
# Nets of more than 50 pins (resets, clocks) do not pull.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_insts {
  set place([$inst getName]) $middle
}

proc place_targets {new_insts skipped} {
  upvar place place is_new is_new anchored anchored
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
      if {[dict exists $anchored [$inst getName]]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 50
            || [dict exists $skipped [$net getName]]} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $is_new [$other_inst getName]]} {
            lassign $place([$other_inst getName]) x y
          } else {
            lassign [inst_center $other_inst] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count > 0} {
        set place([$inst getName]) [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
      }
    }
  }
}

# Nets that release 1.0 buffers into a tree, such as a domain reset or a
# register with repair buffers behind it: the net itself and every net behind
# its non-inverting buffers carry the same value.
proc buffer_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree [$output getNet]
          }
        }
      }
    }
  }
  return $tree
}

# The count registers stand where the specification's floorplan puts them: the
# event register and the running count beside the output buffer's valid flag,
# the held count beside the register crossing's read data. They stay at these
# anchors while the cones between them find their places.
set anchors {
  u_transpose_correct.event_*     u_transpose_correct.pixel_valid$*
  u_pixel_registers.corrected_running*  u_transpose_correct.pixel_valid$*
  u_pixel_registers.corrected_held*     u_pixel_registers.cross_rdata*
}
set anchored [dict create]
foreach {pattern reference} $anchors {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $reference [$inst getName]]} {
      lassign [inst_center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error ECO 7 "No cell of release 1.0 matches $reference."
  }
  foreach inst $new_insts {
    if {[string match $pattern [$inst getName]]} {
      set place([$inst getName]) [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
      dict set anchored [$inst getName] 1
    }
  }
}

set trees [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && ![string match "eco*" [$net getName]]
        && ![dict exists $trees [$net getName]]} {
      set tree [buffer_tree $net]
      if {[llength $tree] > 1} {
        dict set trees [$net getName] $tree
      }
    }
  }
}
place_targets $new_insts $trees

# Each new input on such a tree moves to the tree's net that passes nearest.
proc net_distance {net x y} {
  set best 1e30
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

set rehooked 0
foreach inst $new_insts {
  lassign $place([$inst getName]) x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $trees [$net getName]]} {
      continue
    }
    set best $net
    set best_distance [net_distance $net $x $y]
    foreach candidate [dict get $trees [$net getName]] {
      set distance [net_distance $candidate $x $y]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr rehooked
    }
  }
}
place_targets $new_insts [dict create]
utl::info ECO 14 "$rehooked new inputs joined a nearer net of release 1.0's buffer trees."

# LEGALIZATION
# Release 1.0's cells are locked, so that only the new cells move into free
# sites. The fill goes first and comes back after routing.
remove_fillers
set start_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    lappend start_insts $inst
  }
}
set locked {}
foreach inst $start_insts {
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_insts {
  lassign $place([$inst getName]) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

set moved 0.0
foreach inst $new_insts {
  lassign $place([$inst getName]) x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
utl::info ECO 11 "Placed [llength $new_insts] cells, at most [format %.1f [expr {$moved / [$block getDbUnitsPerMicron]}]] um from their targets."

# CLOCKS AND SCAN ENABLE
# Release 1.0's clock leaves have no room for more loads, so the new flops get
# leaf buffers of their own. Each new flop follows the nearest release 1.0 flop
# whose clock comes from the same root as its unit's flops, the gated output of
# the pixel clock controller: flops behind the same leaf share a new buffer of
# that leaf's cell, driven from the leaf's parent net and placed among them, at
# most eight flops to a buffer. The scan enable comes from that flop's scan
# enable net.
proc clock_root {net} {
  upvar root_of root_of
  set path {}
  while {$net ne "NULL"} {
    if {[info exists root_of([$net getName])]} {
      set root $root_of([$net getName])
      break
    }
    lappend path [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      set root [expr {$driver eq "" ? "port" : [$driver getName]}]
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  foreach name $path {
    set root_of($name) $root
  }
  return $root
}

set by_root [dict create]
set unit_root [dict create]
foreach inst $start_insts {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend by_root $root $inst
    dict set unit_root [lindex [split [$inst getName] .] 0] $root
  }
}
set groups [dict create]
foreach flop $new_flops {
  set unit [lindex [split [$flop getName] .] 0]
  if {![dict exists $unit_root $unit]} {
    utl::error ECO 5 "No release 1.0 flop of $unit for [$flop getName]."
  }
  lassign [inst_center $flop] x y
  set nearest ""
  set nearest_distance 1e30
  foreach sibling [dict get $by_root [dict get $unit_root $unit]] {
    lassign [inst_center $sibling] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $sibling
      set nearest_distance $distance
    }
  }
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  set leaf [[$nearest findITerm CLK] getNet]
  dict lappend groups [$leaf getName] $flop
}

set leaf_index 0
set clock_buffers {}
dict for {leaf_name flops} $groups {
  set leaf [$block findNet $leaf_name]
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "" || ![string match "BUF*" [[$leaf_buffer getMaster] getName]]} {
    utl::error ECO 8 "Clock net $leaf_name is not driven by a leaf buffer."
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  for {set first 0} {$first < [llength $flops]} {incr first 8} {
    set part [lrange $flops $first [expr {$first + 7}]]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_eco_$leaf_index"]
    set net [odb::dbNet_create $block "clknet_eco_$leaf_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $part {
      [$flop findITerm CLK] connect $net
      lassign [inst_center $flop] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $buffer setLocation [expr {int($sum_x / [llength $part])}] [expr {int($sum_y / [llength $part])}]
    $buffer setPlacementStatus PLACED
    set place([$buffer getName]) [$buffer getLocation]
    lappend clock_buffers $buffer
    lappend new_insts $buffer
    dict set is_new [$buffer getName] 1
    incr leaf_index
  }
}
global_connect

# The new buffers take free sites with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_buffers $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
utl::info ECO 12 "Clocked [llength $new_flops] flops from [llength $clock_buffers] new leaf buffers under [dict size $groups] leaves' parents."

# SCAN CHAINS
# New flops join the clk_pix chains, each in front of the nearest flop of its
# chain, with quotas that keep every chain within one flop of the others.
set chain_of [dict create]
set chain_members [dict create]
set chain_clock [dict create]
foreach row [lrange [read_table $::env(ECO_START_CHAINS)] 1 end] {
  lassign $row chain position clock inverted name
  set name [string map {\\ {}} $name]
  dict lappend chain_members $chain $name
  dict set chain_clock $chain $clock
}
set pix_chains {}
set total 0
dict for {chain members} $chain_members {
  if {[dict get $chain_clock $chain] eq "clk_pix"} {
    lappend pix_chains $chain
    incr total [llength $members]
  }
}
incr total [llength $new_flops]
set base [expr {$total / [llength $pix_chains]}]
set extra [expr {$total % [llength $pix_chains]}]
set by_length {}
foreach chain $pix_chains {
  lappend by_length [list [llength [dict get $chain_members $chain]] $chain]
}
set quota [dict create]
set index 0
foreach entry [lsort -integer -decreasing -index 0 $by_length] {
  lassign $entry length chain
  set target [expr {$base + ($index < $extra ? 1 : 0)}]
  if {$target < $length} {
    utl::error ECO 6 "Chain $chain already holds $length flops, over its share of $target."
  }
  dict set quota $chain [expr {$target - $length}]
  incr index
}

set pairs {}
foreach flop $new_flops {
  lassign [inst_center $flop] x y
  foreach chain $pix_chains {
    set best ""
    set best_distance 1e30
    foreach name [dict get $chain_members $chain] {
      lassign [inst_center [$block findInst $name]] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $name
      }
    }
    lappend pairs [list $best_distance [$flop getName] $chain $best]
  }
}
set assigned [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance flop_name chain next_name
  if {[dict exists $assigned $flop_name] || [dict get $quota $chain] == 0} {
    continue
  }
  dict set assigned $flop_name [list $chain $next_name]
  dict incr quota $chain -1
}

foreach flop $new_flops {
  lassign [dict get $assigned [$flop getName]] chain next_name
  set next [$block findInst $next_name]
  set scan_in [$next findITerm SI]
  set scan_in_net [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $scan_in_net
  $scan_in connect [[$flop findITerm QN] getNet]
  set members [dict get $chain_members $chain]
  set position [lsearch -exact $members $next_name]
  dict set chain_members $chain [linsert $members $position [string map {\\ {}} [$flop getName]]]
}

set table [open $::env(ECO_CHAINS) w]
puts $table "chain\tposition\tclock\tinverted\tinstance"
foreach chain [lsort -integer [dict keys $chain_members]] {
  set position 0
  foreach name [dict get $chain_members $chain] {
    set escaped [string map {[ \\[ ] \\]} $name]
    puts $table "$chain\t$position\t[dict get $chain_clock $chain]\t[expr {$position % 2}]\t$escaped"
    incr position
  }
}
close $table
set lengths {}
foreach chain $pix_chains {
  lappend lengths [llength [dict get $chain_members $chain]]
}
utl::info ECO 13 "clk_pix chains hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops."

set joined_nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set joined_nets [$net getName] 1
    }
  }
}
utl::info ECO 15 "The new cells touch [dict size $joined_nets] nets, which routing will wire again."

set listing [open $::env(ECO_NEW_CELLS) w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  lassign $place([$inst getName]) target_x target_y
  puts $listing "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t$target_x\t$target_y"
}
close $listing
write_db $::env(ECO_PLACE_DB)
write_def [file rootname $::env(ECO_PLACE_DB)].def
