# TARGETS
# From the specification's Release 1.4 sections on spare cells. The check
# exits 1 on any finding and 2 if it cannot run.
set cluster_cells {
  SDFHx1_ASAP7_75t_R  2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  2
  INVx1_ASAP7_75t_R   3
  AOI22x1_ASAP7_75t_R 2
  OAI22x1_ASAP7_75t_R 2
  XOR2x1_ASAP7_75t_R  1
  BUFx2_ASAP7_75t_R   1
  TIEHIx1_ASAP7_75t_R 1
  TIELOx1_ASAP7_75t_R 1
}
set fewest_clusters 60
set most_clusters 80
set reach 25.0                      ;# register center to cluster middle, um
set region_clocks {
  apb_edge      pclk
  west_band     clk_pix
  quad_channel  clk_pix
  north_strip_a clk_bond
  north_strip_b clk_pix
  south_strip   clk_pix
}

# Findings of one kind print five times, then only count.
set failures 0
set kinds [dict create]
proc fail {message {kind ""}} {
  global failures kinds
  incr failures
  if {$kind ne ""} {
    dict incr kinds $kind
  }
  if {$kind eq "" || [dict get $kinds $kind] <= 5} {
    puts "FAIL: $message"
  }
}

proc read_settings {file} {
  set settings [dict create]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\w+):?\s+(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $channel
  return $settings
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The cell at the head of a clock pin's tree, through the tree's buffers and
# inverters, and whether a clock gate lies on the way
proc clock_root {iterm} {
  set net [$iterm getNet]
  set gated 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [list [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "nothing"}] $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set gated 1
    } elseif {![regexp {^(BUF|INV|CKINV)} $master]} {
      return [list [string map {\\ {}} [$inst getName]] $gated]
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return [list "nothing" $gated]
}

if {[catch {

set settings [read_settings $::env(SPARE_SETTINGS)]
foreach lib [dict get $settings SLOW_LIB_FILES] {
  read_liberty $lib
}
read_db $::env(SPARE_DB)
read_sdc $::env(SPARE_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN CHAINS
set chained [dict create]
set chain_file [open $::env(SPARE_CHAINS)]
set lines [split [string trimright [read $chain_file] "\n"] "\n"]
close $chain_file
if {[lindex $lines 0] ne "chain\tposition\tclock\tinverted\tinstance"} {
  error "$::env(SPARE_CHAINS) has no chain list header"
}
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    error "unparsed line in $::env(SPARE_CHAINS): $line"
  }
  dict set chained [string map {\\ {}} [lindex $fields 4]] [lindex $fields 0]
}
if {![dict size $chained]} {
  error "$::env(SPARE_CHAINS) lists no flop"
}

# REGIONS
# The APB edge is the strip west of the tables and below their tops, the west
# band reaches from it to the first bank column, and the strips lie north and
# south of the banks. The north strip over quad B has no bond registers and
# takes clk_pix.
set table_x0 ""
set table_y1 ""
set quad_x0 ""
set columns {}
set banks_y0 ""
set banks_y1 ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram7_2048x39 {
      if {$table_x0 eq "" || [$box xMin] < $table_x0} {
        set table_x0 [$box xMin]
      }
      if {$table_y1 eq "" || [$box yMax] > $table_y1} {
        set table_y1 [$box yMax]
      }
    }
    fakeram7_256x256 {
      lappend columns [$box xMin]
      if {$quad_x0 eq "" || [$box xMin] < $quad_x0} {
        set quad_x0 [$box xMin]
      }
      if {$banks_y0 eq "" || [$box yMin] < $banks_y0} {
        set banks_y0 [$box yMin]
      }
      if {$banks_y1 eq "" || [$box yMax] > $banks_y1} {
        set banks_y1 [$box yMax]
      }
    }
  }
}
set columns [lsort -unique -integer $columns]
if {$table_x0 eq "" || [llength $columns] != 4} {
  error "no defect table or not four bank columns in the layout"
}
set quad_b_x0 [lindex $columns 2]
proc region_at {x y} {
  global table_x0 table_y1 quad_x0 quad_b_x0 banks_y0 banks_y1
  if {$x < $table_x0 && $y < $table_y1} {
    return apb_edge
  } elseif {$x < $quad_x0} {
    return west_band
  } elseif {$y > $banks_y1} {
    return [expr {$x < $quad_b_x0 ? "north_strip_a" : "north_strip_b"}]
  } elseif {$y < $banks_y0} {
    return south_strip
  }
  return quad_channel
}

# CLOCK ROOTS
# Each domain's root is the head of the tree that most of its flops outside
# the clock gates hang on.
set root_of [dict create]
foreach clock [lsort -unique [dict values $region_clocks]] {
  set tally [dict create]
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match "spare_*" [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    lassign [clock_root [$inst findITerm CLK]] root gated
    if {!$gated} {
      dict incr tally $root
    }
  }
  if {![dict size $tally]} {
    error "no flop of $clock outside the clock gates"
  }
  dict set root_of $clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
}

# CLUSTERS
set clusters [dict create]
set cell_area 0
set spare_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cell_area $area
  }
  if {![string match "spare_*" [$inst getName]]} {
    continue
  }
  if {![regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> cluster role]} {
    fail "[$inst getName] belongs to no cluster" extra
    continue
  }
  dict lappend clusters $cluster $inst
  incr spare_area $area
}
set count [dict size $clusters]
if {$count < $fewest_clusters || $count > $most_clusters} {
  fail "$count spare clusters, not $fewest_clusters to $most_clusters"
}

# Middles, each the center of the cluster's cells
set middles [dict create]
dict for {cluster insts} $clusters {
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  dict set middles $cluster [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# REGISTERS SERVED
set served [dict create]
set farthest [dict create]
set worst 0.0
set beyond 0
set registers 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match "spare_*" [$inst getName]]} {
    continue
  }
  incr registers
  lassign [center $inst] x y
  set nearest ""
  set distance 1e18
  dict for {cluster middle} $middles {
    set trial [expr {hypot([lindex $middle 0] - $x, [lindex $middle 1] - $y)}]
    if {$trial < $distance} {
      set nearest $cluster
      set distance $trial
    }
  }
  if {$nearest eq ""} {
    continue
  }
  set distance [microns $distance]
  dict incr served $nearest
  if {![dict exists $farthest $nearest] || $distance > [dict get $farthest $nearest]} {
    dict set farthest $nearest $distance
  }
  set worst [expr {max($worst, $distance)}]
  if {$distance > $reach} {
    incr beyond
    fail "register [string map {\\ {}} [$inst getName]] lies [format %.1f $distance] um from $nearest,\
      the nearest cluster" reach
  }
}

# EACH CLUSTER
set by_region [dict create]
dict for {cluster insts} $clusters {
  lassign [dict get $middles $cluster] x y
  set region [region_at $x $y]
  set clock [dict get $region_clocks $region]
  dict incr by_region $region

  set found [dict create]
  set ties [dict create]
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    dict incr found $master
    if {[string match "TIE*" $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set ties $inst [expr {[string match "TIEHI*" $master] ? "high" : "low"}]
        }
      }
    }
  }
  dict for {master wanted} $cluster_cells {
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$have < $wanted} {
      fail "$cluster lacks [expr {$wanted - $have}] $master" mix
    } elseif {$have > $wanted} {
      fail "$cluster has [expr {$have - $wanted}] $master too many" mix
    }
  }
  dict for {master have} $found {
    if {![dict exists $cluster_cells $master]} {
      fail "$cluster has $have $master, which is no spare cell" mix
    }
  }

  set lines {}
  set flop_nets {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pins {}
    if {![$inst isDoNotTouch]} {
      fail "$name is not dont_touch" kept
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$name is [$inst getPlacementStatus], not fixed in place" kept
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }

      # Clock of a spare flop
      if {$pin eq "CLK"} {
        if {$net eq "NULL"} {
          fail "$name has no clock" clock
          lappend pins "CLK=open"
          continue
        }
        set clocks [lmap found_clock [get_property [get_pins $name/CLK] clocks] {get_name $found_clock}]
        lassign [clock_root $iterm] root gated
        if {$clocks ne [list $clock]} {
          fail "$name is clocked by {$clocks}, not by $clock of the $region" clock
        } elseif {$gated || $root ne [dict get $root_of $clock]} {
          fail "$name hangs on $root[expr {$gated ? " behind a clock gate" : ""}], not on\
            [dict get $root_of $clock], the ungated root of $clock" clock
        }
        lappend pins "CLK=[$net getName]"
        lappend flop_nets [$net getName]
        if {[dict exists $chained $name]} {
          fail "$name is in scan chain [dict get $chained $name]" chained
        }
        continue
      }

      # Outputs stay open, and the ties drive spare inputs of their cluster alone.
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL"} {
          lappend pins "$pin=open"
          continue
        }
        set loads {}
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            lappend loads $load
          }
        }
        if {[dict exists $ties $inst]} {
          if {![$net isDoNotTouch]} {
            fail "[$net getName], the net of $name, is not dont_touch" kept
          }
          foreach load $loads {
            if {[lsearch -exact $insts [$load getInst]] < 0} {
              fail "$name drives [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName],\
                outside its cluster" output
            }
          }
          foreach port [$net getBTerms] {
            fail "$name drives port [$port getName]" output
          }
          lappend pins "$pin=[$net getName]"
        } else {
          if {[llength $loads] || [llength [$net getBTerms]]} {
            set first [expr {[llength $loads] ? [string map {\\ {}} [[[lindex $loads 0] getInst] getName]] : \
              "port [[lindex [$net getBTerms] 0] getName]"}]
            fail "output $name/$pin has [expr {[llength $loads] + [llength [$net getBTerms]]}] loads, $first first" output
          }
          lappend pins "$pin=[$net getName]"
        }
        continue
      }

      # Inputs on the cluster's own ties
      if {$net eq "NULL"} {
        fail "input $name/$pin is open" input
        lappend pins "$pin=open"
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "" || ![dict exists $ties [$driver getInst]]} {
        set source [expr {$driver eq "" ? "no driver" : [string map {\\ {}} [[$driver getInst] getName]]}]
        fail "input $name/$pin is on [$net getName] ($source), not on a tie of $cluster" input
        lappend pins "$pin=[$net getName]"
        continue
      }
      lappend pins "$pin=[dict get $ties [$driver getInst]]"
    }
    lappend lines "  $name $master [join $pins { }]"
  }

  set registers_served [expr {[dict exists $served $cluster] ? [dict get $served $cluster] : 0}]
  set reach_text [expr {$registers_served ? "farthest [format %.1f [dict get $farthest $cluster]] um" : "no register"}]
  puts "$cluster at ([format %.2f [microns $x]], [format %.2f [microns $y]]) in the $region, [llength $insts] cells,\
    flops on $clock ([join [lsort -unique $flop_nets] {, }]), $registers_served registers, $reach_text"
  puts [join $lines "\n"]
}

# FIGURES
puts "spare clusters: $count, [join [lmap {region number} $by_region {list $region $number}] {, }]"
puts "spare cells: [tcl::mathop::+ {*}[lmap {cluster insts} $clusters {llength $insts}]],\
  [format %.1f [expr {$spare_area / double($dbu * $dbu)}]] um2, [format %.2f [expr {100.0 * $spare_area / $cell_area}]]%\
  of [format %.1f [expr {$cell_area / double($dbu * $dbu)}]] um2 of cells (taps, fill and decap left out)"
puts "registers: $registers, farthest from its cluster [format %.1f $worst] um, $beyond beyond $reach um"

} message]} {
  puts "FAIL: the check could not run: $message"
  exit 2
}

if {$failures > 0} {
  dict for {kind number} $kinds {
    if {$number > 5} {
      puts "FAIL: [expr {$number - 5}] more of the kind '$kind'"
    }
  }
  puts "Spare cell check: $failures failures"
  exit 1
}
puts "Spare cell check: all targets met"
