# INPUTS
set modes {func shift capture}
set corners {fast slow}
foreach name {HOLD_BEFORE_DATABASE HOLD_DATABASE HOLD_SPEF HOLD_SETTINGS HOLD_CONSTRAINTS HOLD_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
# Optional inputs
foreach name {HOLD_TRIM_SPEF HOLD_MARGIN HOLD_POWER HOLD_LOG} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
set files [list $::env(HOLD_BEFORE_DATABASE) $::env(HOLD_DATABASE) $::env(HOLD_SPEF) $::env(HOLD_SETTINGS)]
foreach mode $modes {
  lappend files [file join $::env(HOLD_CONSTRAINTS) $mode.sdc]
}
foreach name {HOLD_TRIM_SPEF HOLD_POWER HOLD_LOG} {
  if {$::env($name) ne ""} {
    lappend files $::env($name)
  }
}
foreach file $files {
  if {![file exists $file]} {
    puts "ERROR: no file $file"
    exit 2
  }
}
if {$::env(HOLD_MARGIN) ne "" && ![string is double -strict $::env(HOLD_MARGIN)]} {
  puts "ERROR: HOLD_MARGIN is not a number: $::env(HOLD_MARGIN)"
  exit 2
}
set settings [open $::env(HOLD_SETTINGS)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^([A-Z_]+): (.*)$} $line -> key value]} {
    set setting($key) $value
  }
}
close $settings

# DATABASE BEFORE DETAILED ROUTING
read_db $::env(HOLD_BEFORE_DATABASE)
set before [dict create]
foreach instance [[ord::get_db_block] getInsts] {
  dict set before [$instance getName] [[$instance getMaster] getName]
}
ord::clear

# TIMING
# Each mode gets a slow scene beside the fast one, as in the flow's hold pass,
# so that the port budgets counted from the mean clock arrival take the same
# reference register. The scenes of a cleared design remain, so the corners
# are named anew first.
proc load_timing {database spef swaps} {
  global setting modes
  define_corners default
  foreach library [concat $setting(SLOW_LIB_FILES) $setting(FAST_LIB_FILES)] {
    read_liberty $library
  }
  read_db $database
  set block [ord::get_db_block]
  dict for {name master} $swaps {
    set instance [$block findInst $name]
    set held [$instance isDoNotTouch]
    $instance setDoNotTouch 0
    $instance swapMaster [[ord::get_db] findMaster $master]
    $instance setDoNotTouch $held
  }
  set ::clock_tree_built 1
  foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $setting(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $setting(FAST_LIB_FILES)
  }
  read_spef $spef
  foreach mode $modes {
    read_sdc -mode $mode [file join $::env(HOLD_CONSTRAINTS) $mode.sdc]
  }
}

# Endpoints and through pins
proc timing_pins {names} {
  set ends {}
  set throughs {}
  foreach name $names {
    if {![regexp {^(.*)/[^/]+$} $name -> instance_name]} {
      lappend ends [get_ports $name]
    } elseif {[get_property [get_cells $instance_name] is_sequential] || [get_property [get_cells $instance_name] is_macro]} {
      lappend ends [get_pins $name]
    } else {
      lappend throughs [get_pins $name]
    }
  }
  return [list $ends $throughs]
}

# Worst hold path by pin in one scene
proc hold_paths {scene ends throughs} {
  set paths {}
  if {[llength $ends]} {
    foreach end [find_timing_paths -to $ends -path_delay min -scenes $scene \
      -group_path_count 1000000 -endpoint_path_count 1] {
      lappend paths [get_full_name [get_property $end endpoint]] $end
    }
  }
  foreach pin $throughs {
    foreach end [find_timing_paths -through $pin -path_delay min -scenes $scene \
      -group_path_count 1 -endpoint_path_count 1] {
      lappend paths [get_full_name $pin] $end
    }
  }
  set found [dict create]
  foreach {name end} $paths {
    if {![dict exists $found $name] || [get_property $end slack] < [get_property [dict get $found $name] slack]} {
      dict set found $name $end
    }
  }
  return $found
}

# Early clock arrival
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 1 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):\\S+ f (\\S+):\\S+" $text -> rise fall]} {
    return "?"
  }
  return [expr {$rise ne "---" ? $rise : $fall}]
}

# Launch and capture clocks
proc clock_relation {end scene} {
  set start [get_property $end startpoint]
  set clock [get_name [get_property $end startpoint_clock]]
  if {[get_property $start is_port]} {
    set launch "$clock at port [get_full_name $start]"
  } else {
    set instance [get_property $start instance]
    set launch "$clock [get_full_name $instance]"
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        set launch "$clock [clock_arrival $pin $clock $scene] [get_full_name $instance]"
      }
    }
  }
  set clock [get_name [get_property $end endpoint_clock]]
  set pin [get_property $end endpoint_clock_pin]
  if {$pin eq "" || $pin eq "NULL"} {
    set capture "$clock at port [get_full_name [get_property $end endpoint]]"
  } else {
    set capture "$clock [clock_arrival $pin $clock $scene] [get_full_name [get_property $end endpoint]]"
  }
  return "$launch -> $capture"
}

# Group slacks in one state
# Every mode at both corners, as the pass times them. The worst path's clock
# relation, at the fast corner, comes with every mode that has its slack.
proc time_groups {state} {
  global group_names group_ends modes corners slack under relation
  foreach group $group_names {
    lassign [timing_pins [dict keys [dict get $group_ends $group]]] ends throughs
    foreach corner $corners {
      set pin_slack($corner) [dict create]
    }
    set worst {}
    foreach mode $modes {
      foreach corner $corners {
        set slack($state,$group,$mode,$corner) "no path"
        set mode_worst ""
        dict for {name end} [hold_paths ${mode}_$corner $ends $throughs] {
          set value [get_property $end slack]
          if {![dict exists $pin_slack($corner) $name] || $value < [dict get $pin_slack($corner) $name]} {
            dict set pin_slack($corner) $name $value
          }
          if {$mode_worst eq "" || $value < [get_property $mode_worst slack]} {
            set mode_worst $end
          }
        }
        if {$mode_worst eq ""} {
          continue
        }
        set slack($state,$group,$mode,$corner) [format %.1f [get_property $mode_worst slack]]
        if {$corner eq "fast"} {
          lappend worst [list [get_property $mode_worst slack] $mode $mode_worst]
        }
      }
    }
    foreach corner $corners {
      set under($state,$group,$corner) "-"
      if {$::env(HOLD_MARGIN) ne "" && [dict size $pin_slack($corner)]} {
        set under($state,$group,$corner) [llength [lmap value [dict values $pin_slack($corner)] \
          {expr {$value < $::env(HOLD_MARGIN) ? $value : [continue]}}]]
      }
    }
    if {![llength $worst]} {
      set relation($state,$group) "no path"
      continue
    }
    set least [lindex [lsort -real -index 0 $worst] 0 0]
    set tied [lmap entry $worst {expr {[lindex $entry 0] - $least < 0.05 ? $entry : [continue]}}]
    lassign [lindex $tied 0] value mode end
    set relation($state,$group) "[join [lmap entry $tied {lindex $entry 1}] {, }]: [clock_relation $end ${mode}_fast]"
  }
}

# HOLD PASS BUFFERS
load_timing $::env(HOLD_DATABASE) $::env(HOLD_SPEF) {}
set block [ord::get_db_block]
set units_per_micron [$block getDbUnitsPerMicron]
set buffers [dict create]
set swaps [dict create]
foreach kind {fill decap tap clock other} {
  set left_out($kind) 0
}
# New instances by kind
foreach instance [$block getInsts] {
  set name [$instance getName]
  set master [$instance getMaster]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] ne [$master getName]} {
      dict set swaps $name [$master getName]
    }
    continue
  }
  set type [$master getType]
  set net_types [lmap term [$instance getITerms] {expr {[$term getNet] eq "NULL" ? [continue] : [[$term getNet] getSigType]}}]
  if {$type eq "CORE_SPACER" && [string match DECAP* [$master getName]]} {
    incr left_out(decap)
  } elseif {$type eq "CORE_SPACER"} {
    incr left_out(fill)
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    incr left_out(tap)
  } elseif {"CLOCK" in $net_types} {
    incr left_out(clock)
  } elseif {![get_property [get_cells $name] is_buffer]} {
    puts "ERROR: new instance $name ([$master getName]) is no buffer"
    incr left_out(other)
  } else {
    dict set buffers $name $instance
  }
}
set new [expr {[dict size $buffers] + $left_out(fill) + $left_out(decap) + $left_out(tap) + $left_out(clock) + $left_out(other)}]
puts "hold_buffers: $new new instances: $left_out(fill) fill, $left_out(decap) decap, $left_out(tap) tap,\
  $left_out(clock) on clock nets, $left_out(other) other cells, [dict size $buffers] hold-pass buffers"
puts "hold_buffers: [dict size $swaps] instances changed master since the database before detailed routing"
if {![dict size $buffers]} {
  puts "ERROR: no hold-pass buffer in $::env(HOLD_DATABASE) against $::env(HOLD_BEFORE_DATABASE)"
  exit 1
}
set failed [expr {$left_out(other) > 0}]

# Figures of the log
# A pass in rounds logs one FLW-0985 line for each.
set logged(buffers) ""
set logged(hold) ""
if {$::env(HOLD_LOG) ne ""} {
  set log [open $::env(HOLD_LOG)]
  foreach line [split [read $log] "\n"] {
    if {[regexp {FLW-0985\] Hold pass: (\d+) buffers} $line -> count]} {
      set logged(buffers) [expr {$logged(buffers) eq "" ? $count : $logged(buffers) + $count}]
    }
    if {$logged(hold) eq ""} {
      regexp {FLW-0983\] Hold before the pass: (\S+) ps} $line -> logged(hold)
    }
  }
  close $log
  if {$logged(buffers) eq ""} {
    puts "ERROR: no FLW-0985 line in $::env(HOLD_LOG)"
    exit 1
  }
  if {$logged(buffers) != [dict size $buffers]} {
    puts "ERROR: the log counts $logged(buffers) hold-pass buffers, the databases [dict size $buffers]"
    exit 1
  }
  puts "hold_buffers: the log's FLW-0985 line counts $logged(buffers) buffers too"
}

# ENDPOINTS
# Loads through buffers and inverters
proc net_loads {net} {
  set loads {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend loads [$port getName]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set instance [$term getInst]
    set cell [get_cells [$instance getName]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      lappend loads "[$instance getName]/[[$term getMTerm] getName]"
      continue
    }
    foreach output [$instance getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend loads {*}[net_loads [$output getNet]]
      }
    }
  }
  return $loads
}

# Driver behind buffers and inverters
proc net_source {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [$port getName]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set instance [$term getInst]
    set cell [get_cells [$instance getName]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach input [$instance getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [net_source [$input getNet]]
        }
      }
    }
    return [$instance getName]
  }
  return ""
}

# GROUPS
# Endpoint kind, unit and source
proc endpoint_group {name source} {
  global block
  if {![regexp {^(.*)/([^/]+)$} $name -> instance_name pin_name]} {
    return "output ports"
  }
  set unit ""
  regexp {^([^.]+)\.} $instance_name -> unit
  set unit [expr {$unit eq "" ? "" : ", $unit"}]
  set instance [$block findInst $instance_name]
  set cell [get_cells $instance_name]
  if {[[$instance getMaster] isBlock]} {
    return "macro inputs, [[$instance getMaster] getName]"
  }
  if {[get_property $cell is_clock_gate]} {
    return [expr {$pin_name eq "SE" ? "clock gate test enables" : "clock gate enables"}]
  }
  if {![get_property $cell is_sequential]} {
    return "logic inputs$unit"
  }
  if {$pin_name eq "SE"} {
    return "scan enable pins"
  }
  if {$pin_name eq "SI" && [string match test_si* $source]} {
    return "chain heads from test_si"
  }
  if {$pin_name eq "SI"} {
    return "scan shift SI$unit"
  }
  if {$pin_name eq "D" && [string match *first_stage* $instance_name]} {
    return "synchronizer first stages"
  }
  if {$pin_name eq "D" && [string match bond_* $source]} {
    return "bond input registers"
  }
  if {$pin_name eq "D" && [$block findBTerm $source] ne "NULL"} {
    return "port input registers$unit"
  }
  return "register $pin_name$unit"
}

# A buffer whose endpoints fall in several groups counts once, in a group that
# names them all.
set group_buffers [dict create]
set group_ends [dict create]
dict for {name instance} $buffers {
  foreach term [$instance getITerms] {
    if {[$term isInputSignal]} {
      set source [net_source [$term getNet]]
    } elseif {[$term isOutputSignal]} {
      set ends [lsort -unique [net_loads [$term getNet]]]
    }
  }
  set group [join [lsort -unique [lmap end $ends {endpoint_group $end $source}]] " + "]
  if {![llength $ends]} {
    set group "no load"
  }
  dict lappend group_buffers $group $name
  foreach end $ends {
    dict set group_ends $group $end 1
  }
}
# Largest group first
set counts [lmap group [lsort [dict keys $group_buffers]] {list [llength [dict get $group_buffers $group]] $group}]
set group_names [lmap entry [lsort -integer -decreasing -index 0 $counts] {lindex $entry 1}]

# AREA AND POWER
foreach group $group_names {
  set sum 0.0
  foreach name [dict get $group_buffers $group] {
    set master [[dict get $buffers $name] getMaster]
    set sum [expr {$sum + double([$master getWidth]) * [$master getHeight] / $units_per_micron / $units_per_micron}]
  }
  set area($group) [format %.2f $sum]
  set power($group) "-"
}

# Power table
if {$::env(HOLD_POWER) ne ""} {
  set table [open $::env(HOLD_POWER)]
  set lines [split [string trimright [read $table] "\n"] "\n"]
  close $table
  if {[lindex $lines 0] ne [join {instance cell internal_w switching_w leakage_w total_w} "\t"]} {
    puts "ERROR: $::env(HOLD_POWER) lacks the header instance, cell, internal_w, switching_w, leakage_w, total_w"
    exit 2
  }
  set instance_power [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    lassign $fields name cell internal switching leakage total
    if {[llength $fields] != 6 || ![string is double -strict $total]} {
      puts "ERROR: unparsed line in $::env(HOLD_POWER): $line"
      exit 2
    }
    if {[dict exists $buffers $name]} {
      dict set instance_power $name [list $cell $total]
    }
  }
  foreach group $group_names {
    set sum 0.0
    foreach name [dict get $group_buffers $group] {
      set master [[[dict get $buffers $name] getMaster] getName]
      if {![dict exists $instance_power $name]} {
        puts "ERROR: $name is not in the power table"
        set failed 1
        continue
      }
      lassign [dict get $instance_power $name] cell total
      if {$cell ne $master} {
        puts "ERROR: the power table has $name as $cell, the layout as $master"
        set failed 1
      }
      set sum [expr {$sum + $total}]
    }
    set power($group) [format %.4f [expr {$sum * 1e3}]]
  }
}

# HOLD AFTER THE PASS
time_groups after
foreach group $group_names {
  if {$relation(after,$group) eq "no path"} {
    puts "ERROR: $group: no hold path to its endpoints in any mode"
    set failed 1
  }
}

# HOLD BEFORE THE PASS
# The database before detailed routing, with the clock trim's masters put back
# and the trim's extraction, is the layout that the pass started from.
if {$::env(HOLD_TRIM_SPEF) ne ""} {
  ord::clear
  load_timing $::env(HOLD_BEFORE_DATABASE) $::env(HOLD_TRIM_SPEF) $swaps
  set worst_before [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
  puts "hold_buffers: worst hold before the pass over every mode and scene: $worst_before ps"
  if {$logged(hold) ne "" && abs($logged(hold) - $worst_before) > 0.5} {
    puts "ERROR: the log's FLW-0983 line gives $logged(hold) ps before the pass"
    set failed 1
  }
  time_groups before
} else {
  foreach group $group_names {
    foreach mode $modes {
      foreach corner $corners {
        set slack(before,$group,$mode,$corner) "-"
      }
    }
    foreach corner $corners {
      set under(before,$group,$corner) "-"
    }
  }
}

# TABLE
# Hold slacks and early clock arrivals in ps. The columns without a corner in
# their name are the fast corner's, and the slow corner's follow the path.
set state [expr {$::env(HOLD_TRIM_SPEF) ne "" ? "before" : "after"}]
set header [list group buffers endpoints area_um2 power_mw]
foreach when {after before} {
  foreach mode $modes {
    lappend header ${mode}_$when
  }
}
lappend header under_margin "worst path $state the pass"
foreach when {after before} {
  foreach mode $modes {
    lappend header ${mode}_slow_$when
  }
}
lappend header under_margin_slow
set rows [list $header]
set total 0
foreach group $group_names {
  set row [list $group [llength [dict get $group_buffers $group]] [dict size [dict get $group_ends $group]] \
    $area($group) $power($group)]
  foreach when {after before} {
    foreach mode $modes {
      lappend row $slack($when,$group,$mode,fast)
    }
  }
  lappend row $under(before,$group,fast) $relation($state,$group)
  foreach when {after before} {
    foreach mode $modes {
      lappend row $slack($when,$group,$mode,slow)
    }
  }
  lappend row $under(before,$group,slow)
  lappend rows $row
  incr total [llength [dict get $group_buffers $group]]
}
set table [open $::env(HOLD_TABLE) w]
foreach row $rows {
  puts $table [join $row "\t"]
}
close $table

# Column widths
set widths [lrepeat [llength $header] 0]
foreach row $rows {
  set index 0
  foreach field $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
    incr index
  }
}
foreach row $rows {
  set line ""
  foreach field $row width $widths {
    append line [format "%-*s  " $width $field]
  }
  puts [string trimright $line]
}
puts "hold_buffers: $total buffers in [llength $group_names] groups, written to $::env(HOLD_TABLE)"
exit $failed
