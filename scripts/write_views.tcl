# INPUTS
# VIEW_KIND is lef, liberty (one mode and one corner a session, since with
# several corners loaded the fast model takes the slow clock-to-output), sdc
# (one mode, with every corner loaded so that the port references hold at
# each) or check (the arcs of a written model against its mode's list).
set kind $::env(VIEW_KIND)
set header [expr {[info exists ::env(VIEW_HEADER)] ? $::env(VIEW_HEADER) : ""}]
set clock_ports [expr {[info exists ::env(VIEW_CLOCK_PORTS)] ? $::env(VIEW_CLOCK_PORTS) : ""}]

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# The writer's own first line names the writer and its build, so it gives way
# to the project's header, which names the make target and the run.
proc replace_header {text comment_start comment_end header} {
  set lines [split $text "\n"]
  if {[regexp {generated-by} [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set banner {}
  foreach line [split $header "\n"] {
    lappend banner [string trimright "$comment_start $line $comment_end"]
  }
  return [join [concat $banner $lines] "\n"]
}

# EXPECTED ARCS
# For each mode: port pattern, related pin, and the timing types that every
# matching port must have from it. Ports without any arc must be listed as
# static in that mode.
set expected_arcs {
  func {
    {^bond_} clk_bond {setup_rising hold_rising}
    {^raster_ready$} clk_pix {setup_rising hold_rising}
    {^raster_(valid|data\[\d+\]|frame_start|line_start|line_end)$} clk_pix {rising_edge}
    {^apb_(psel|penable|pwrite|pwdata\[\d+\]|paddr\[([2-9]|1[01])\])$} pclk {setup_rising hold_rising}
    {^apb_(prdata\[\d+\]|pready|pslverr|irq)$} pclk {rising_edge}
    {^rst_pix_n$} clk_pix {setup_rising}
    {^rst_bond_n$} clk_bond {setup_rising}
    {^rst_apb_n$} pclk {setup_rising}
  }
  test {
    {^bond_} clk_bond {setup_rising hold_rising}
    {^raster_ready$} clk_pix {setup_rising hold_rising}
    {^raster_(valid|data\[\d+\]|frame_start|line_start|line_end)$} clk_pix {rising_edge}
    {^apb_(psel|penable|pwrite|pwdata\[\d+\]|paddr\[([2-9]|1[01])\])$} scan_clk {setup_rising hold_rising}
    {^apb_(prdata\[\d+\]|pready|pslverr|irq)$} scan_clk {rising_edge}
    {^test_si\[\d+\]$} scan_clk {setup_rising hold_rising}
    {^test_so\[\d+\]$} scan_clk {rising_edge}
    {^test_se$} scan_clk {setup_rising hold_rising}
    {^rst_(pix|bond|apb)_n$} scan_clk {setup_rising}
    {^test_occ_pix$} clk_pix {setup_rising}
    {^test_occ_bond$} clk_bond {setup_rising}
  }
  shift_by_case {
    {^bond_} scan_clk {setup_rising hold_rising}
    {^raster_ready$} scan_clk {setup_rising hold_rising}
    {^raster_(valid|data\[\d+\]|frame_start|line_start|line_end)$} scan_clk {rising_edge}
    {^apb_(psel|penable|pwrite|pwdata\[\d+\]|paddr\[([2-9]|1[01])\])$} scan_clk {setup_rising hold_rising}
    {^apb_(prdata\[\d+\]|pready|pslverr|irq)$} scan_clk {rising_edge}
    {^test_si\[\d+\]$} scan_clk {setup_rising hold_rising}
    {^test_so\[\d+\]$} scan_clk {rising_edge}
    {^test_se$} scan_clk {setup_rising hold_rising}
    {^rst_(pix|bond|apb)_n$} scan_clk {setup_rising}
    {^test_occ_pix$} clk_pix {setup_rising}
    {^test_occ_bond$} clk_bond {setup_rising}
  }
  shift_ports_unclocked {
    {^bond_} scan_clk {setup_rising}
    {^raster_ready$} scan_clk {setup_rising}
    {^raster_(valid|data\[\d+\]|frame_start|line_start|line_end)$} scan_clk {rising_edge}
    {^apb_(psel|penable|pwrite|pwdata\[\d+\]|paddr\[([2-9]|1[01])\])$} scan_clk {setup_rising}
    {^apb_(prdata\[\d+\]|pready|pslverr|irq)$} scan_clk {rising_edge}
    {^test_si\[\d+\]$} scan_clk {setup_rising hold_rising}
    {^test_so\[\d+\]$} scan_clk {rising_edge}
    {^test_se$} scan_clk {setup_rising hold_rising}
    {^rst_(pix|bond|apb)_n$} scan_clk {setup_rising}
    {^test_occ_pix$} clk_pix {setup_rising}
    {^test_occ_bond$} clk_bond {setup_rising}
  }
  capture_by_case {
    {^bond_} clk_bond {setup_rising hold_rising}
    {^raster_ready$} clk_pix {setup_rising hold_rising}
    {^raster_(valid|data\[\d+\]|frame_start|line_start|line_end)$} clk_pix {rising_edge}
    {^apb_(psel|penable|pwrite|pwdata\[\d+\]|paddr\[([2-9]|1[01])\])$} scan_clk {setup_rising hold_rising}
    {^apb_(prdata\[\d+\]|pready|pslverr|irq)$} scan_clk {rising_edge}
    {^test_si\[([0-9]|1[0-3])\]$} clk_pix {setup_rising}
    {^test_si\[14\]$} clk_bond {setup_rising}
    {^test_si\[15\]$} scan_clk {setup_rising hold_rising}
    {^test_so\[([0-9]|1[0-3])\]$} clk_pix {rising_edge}
    {^test_so\[14\]$} clk_bond {rising_edge}
    {^test_so\[15\]$} scan_clk {rising_edge}
    {^test_se$} scan_clk {setup_rising hold_rising}
    {^test_se$} clk_pix {setup_rising}
    {^test_se$} clk_bond {setup_rising}
    {^rst_(pix|bond)_n$} clk_pix {setup_rising}
    {^rst_(pix|bond)_n$} clk_bond {setup_rising}
    {^rst_apb_n$} scan_clk {setup_rising}
    {^test_occ_pix$} clk_pix {setup_rising}
    {^test_occ_bond$} clk_bond {setup_rising}
  }
}

# The interface ignores the two byte address bits. In func the tester is
# absent and its ports are tied, in test modes pclk is replaced by scan_clk,
# and test_mode is static in every mode.
set static_ports {
  func {^(apb_paddr\[[01]\]|scan_clk|test_.*)$}
  test {^(apb_paddr\[[01]\]|pclk|test_mode)$}
  shift_by_case {^(apb_paddr\[[01]\]|pclk|test_mode)$}
  shift_ports_unclocked {^(apb_paddr\[[01]\]|pclk|test_mode)$}
  capture_by_case {^(apb_paddr\[[01]\]|pclk|test_mode)$}
}

proc liberty_pins {file} {
  set pins [dict create]
  set depth 0
  set pin ""
  set pin_depth 0
  set related ""
  foreach line [split [read_text $file] "\n"] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set pin $name
      set pin_depth $depth
      dict set pins $pin {clock 0 arcs {}}
    } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true\s*;} $line]} {
      dict set pins $pin clock 1
    } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type]} {
      dict with pins $pin {
        lappend arcs "$related $type"
      }
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
    }
  }
  return $pins
}

proc check_arcs {file mode clock_ports {ports {}}} {
  global expected_arcs static_ports
  switch $mode {
    func { set group func }
    shift - capture { set group test }
    default {
      puts "ERROR: no arcs are listed for mode $mode"
      exit 2
    }
  }
  # VIEW_TEST_MODES_BY_CASE: the constraints hold each clock controller's
  # closed gate by case analysis, so in shift scan_clk alone clocks the
  # domains, and in capture it reaches only the pclk domain. The fast domains'
  # chain ends and resets then face their own clocks in capture.
  if {$group eq "test" && [info exists ::env(VIEW_TEST_MODES_BY_CASE)]} {
    set group ${mode}_by_case
  }
  # VIEW_SHIFT_PORTS_UNCLOCKED: in shift the bond, raster and APB ports are
  # unclocked and bounded, with no hold check, so their inputs keep only a
  # setup arc from scan_clk.
  if {$mode eq "shift" && [info exists ::env(VIEW_SHIFT_PORTS_UNCLOCKED)]} {
    set group shift_ports_unclocked
  }
  set pins [liberty_pins $file]
  set failures 0
  if {[dict size $pins] == 0} {
    puts "FAIL: $file has no pins"
    return 1
  }
  foreach port $ports {
    if {![dict exists $pins $port]} {
      puts "FAIL: port $port is not in the model"
      incr failures
    }
  }
  foreach port $clock_ports {
    if {![dict exists $pins $port] || ![dict get $pins $port clock]} {
      puts "FAIL: $port is not a clock pin"
      incr failures
    }
  }
  dict for {pin data} $pins {
    if {[llength [dict get $data arcs]] == 0 && ![regexp [dict get $static_ports $group] $pin]} {
      puts "FAIL: $pin has no timing arc"
      incr failures
    }
  }
  foreach {pattern related types} [dict get $expected_arcs $group] {
    set matched 0
    dict for {pin data} $pins {
      if {![regexp $pattern $pin]} {
        continue
      }
      incr matched
      foreach type $types {
        if {"$related $type" ni [dict get $data arcs]} {
          puts "FAIL: $pin has no $type arc from $related"
          incr failures
        }
      }
    }
    if {$matched == 0} {
      puts "FAIL: no pin matches $pattern"
      incr failures
    }
  }
  puts "[expr {$failures ? "FAIL" : "PASS"}]: arcs of $file for $mode, $failures misses"
  return $failures
}

# ARC CHECK
if {$kind eq "check"} {
  if {![file exists $::env(VIEW_LIBERTY)]} {
    puts "ERROR: no file $::env(VIEW_LIBERTY)"
    exit 2
  }
  exit [expr {[check_arcs $::env(VIEW_LIBERTY) $::env(VIEW_MODE) $clock_ports] ? 1 : 0}]
}

set out $::env(VIEW_OUT)
foreach file [list $::env(VIEW_DB) $::env(VIEW_SPEF) $::env(VIEW_SDC)] {
  if {![file exists $file]} {
    puts "ERROR: no file $file"
    exit 2
  }
}

# LIBRARIES
if {$kind eq "sdc"} {
  set corners [dict keys $::env(VIEW_CORNERS)]
  define_corners {*}$corners
  dict for {corner libs} $::env(VIEW_CORNERS) {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# The writer blocks every occupied layer over the whole die, pins included, so
# the top could reach neither the edge pins nor the supply straps on M9. Each
# pin is cut out of its layer's blockage with one track pitch around it, since
# the minimum spacing is short of the end-of-line rules at the pin's end.
proc subtract_boxes {box holes} {
  lassign $box x0 y0 x1 y1
  set ys [list $y0 $y1]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    lappend ys [expr {max($y0, min($y1, $hy0))}] [expr {max($y0, min($y1, $hy1))}]
  }
  set ys [lsort -integer -unique $ys]
  set open [dict create]
  set rects {}
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 < $top && $hy1 > $bottom && $hx1 > $x0 && $hx0 < $x1} {
        lappend cuts [list [expr {max($x0, $hx0)}] [expr {min($x1, $hx1)}]]
      }
    }
    set runs {}
    set start $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $start} {
        lappend runs [list $start $cx0]
      }
      set start [expr {max($start, $cx1)}]
    }
    if {$start < $x1} {
      lappend runs [list $start $x1]
    }
    set next [dict create]
    foreach run $runs {
      if {[dict exists $open $run]} {
        dict set next $run [dict get $open $run]
      } else {
        dict set next $run $bottom
      }
    }
    dict for {run from} $open {
      if {![dict exists $next $run]} {
        lappend rects [list [lindex $run 0] $from [lindex $run 1] $bottom]
      }
    }
    set open $next
  }
  dict for {run from} $open {
    lappend rects [list [lindex $run 0] $from [lindex $run 1] $y1]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $rects]]
}

proc write_lef {text out header clock_ports} {
  global block dbu
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    puts "ERROR: the die does not start at the origin, which the abstract's blockages assume"
    exit 2
  }
  set die_box [list 0 0 [$die xMax] [$die yMax]]

  set lines {}
  set pin ""
  set layer ""
  set pin_shapes [dict create]
  set obs_layers {}
  set in_obs 0
  foreach line [split $text "\n"] {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
    } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^  OBS\s*$} $line]} {
      set in_obs 1
      continue
    } elseif {$in_obs && [regexp {^  END\s*$} $line]} {
      set in_obs 0
      continue
    }
    if {$in_obs} {
      if {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
        lappend obs_layers $layer
      }
      continue
    }
    if {$pin ne "" && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      set box {}
      foreach value [list $x0 $y0 $x1 $y1] {
        lappend box [expr {round($value * $dbu)}]
      }
      dict lappend pin_shapes $layer $box
    }
    if {$pin in $clock_ports && [regexp {^\s*USE SIGNAL ;} $line]} {
      regsub {SIGNAL} $line CLOCK line
    }
    if {[regexp {^END \S+\s*$} $line] && ![regexp {^END LIBRARY} $line] && [llength $obs_layers]} {
      lappend lines "  OBS"
      foreach layer $obs_layers {
        set holes {}
        if {[dict exists $pin_shapes $layer]} {
          set pitch [[$tech findLayer $layer] getPitch]
          foreach box [dict get $pin_shapes $layer] {
            lassign $box x0 y0 x1 y1
            lappend holes [list [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] \
              [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]
          }
        }
        lappend lines "    LAYER $layer ;"
        foreach rect [subtract_boxes $die_box $holes] {
          set microns {}
          foreach value $rect {
            lappend microns [format %.3f [expr {$value / double($dbu)}]]
          }
          lappend lines "     RECT  [join $microns { }] ;"
        }
      }
      lappend lines "  END"
      set obs_layers {}
    }
    lappend lines $line

    # The second slice is placed mirrored (integration notes, Two slices), so
    # the abstract allows either flip. Without the statement only R0 is legal.
    if {[regexp {^  SIZE .* ;} $line]} {
      lappend lines "  SYMMETRY X Y ;"
    }
  }
  write_text $out [replace_header [join $lines "\n"] "#" "" $header]
}

if {$kind eq "lef"} {
  set raw [file rootname $out].raw.lef
  write_abstract_lef -bloat_occupied_layers $raw
  write_lef [read_text $raw] $out $header $clock_ports
  file delete $raw
  exit 0
}

# PARASITICS
if {$kind eq "sdc"} {
  foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF)
  }
} else {
  read_spef $::env(VIEW_SPEF)
}

# CONSTRAINTS
# The timing model leaves the ports' driving cells out, since the top drives
# them itself and a model would count the driver into every arc.
set ::clock_tree_built 1
if {$kind eq "liberty"} {
  rename set_driving_cell set_driving_cell_unused
  proc set_driving_cell {args} {}
}
read_sdc $::env(VIEW_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# RESOLVED CONSTRAINTS
if {$kind eq "sdc"} {
  write_sdc -no_timestamp -digits 4 $out
  write_text $out [replace_header [read_text $out] "#" "" $header]
  exit 0
}

# TIMING MODEL
set resolved [file rootname $out].resolved.sdc
write_sdc -no_timestamp $resolved
set drivers [regexp -all -line {^set_driving_cell} [read_text $resolved]]
file delete $resolved
if {$drivers > 0} {
  puts "ERROR: $drivers set_driving_cell lines reached the model's constraints"
  exit 2
}
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $out
if {![file exists $out] || [file size $out] == 0} {
  puts "ERROR: $out was not written"
  exit 2
}

# A clock port that the mode parks or replaces is still a clock pin to the
# top. The cell's area is its footprint, not the sum of its instances.
set die [$block getDieArea]
set footprint [format %.3f [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]]
set lines {}
set pin ""
foreach line [split [read_text $out] "\n"] {
  regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin
  if {$pin in $clock_ports && [regexp {^\s*clock : true;} $line]} {
    continue
  }
  if {$pin eq "" && [regexp {^(\s*)area : } $line -> indent]} {
    set line "${indent}area : $footprint;"
  }
  lappend lines $line
  if {$pin in $clock_ports && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend lines "${indent}clock : true;"
  }
}
set text [join $lines "\n"]
write_text $out [replace_header $text "/*" "*/" $header]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {[check_arcs $out $::env(VIEW_MODE) $clock_ports $ports]} {
  exit 1
}
