# HOLD CELLS BY GROUP
# A report, not a check: the buffers of the routed layout named hold* (those
# of every hold repair: the tree stage's, the trim's and the route stage's
# pass), each counted at the first register, macro or port that its chain of
# buffers reaches, by top-level instance and pin; and the buffers behind the
# bond, APB and raster_ready input ports, hold* or not. It compares releases
# laid out alike (run record sp01). Input: HOLD_CELLS_DB, a routed database.
# Optional: HOLD_CELLS_BEFORE_DB, the database before the route stage, whose
# hold* cells split each group by stage (the route stage's pass is what the
# final database adds), and HOLD_CELLS_POWER, sign-off's power table by
# instance (instance, cell, internal_w, switching_w, leakage_w, total_w),
# which gives each group's power.
if {![info exists ::env(HOLD_CELLS_DB)] || ![file exists $::env(HOLD_CELLS_DB)]} {
  puts "ERROR: HOLD_CELLS_DB is not set or does not exist"
  exit 2
}
foreach name {HOLD_CELLS_BEFORE_DB HOLD_CELLS_POWER} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
  if {$::env($name) ne "" && ![file exists $::env($name)]} {
    puts "ERROR: no file $::env($name)"
    exit 2
  }
}

# Hold cells before the route stage
set before [dict create]
if {$::env(HOLD_CELLS_BEFORE_DB) ne ""} {
  read_db $::env(HOLD_CELLS_BEFORE_DB)
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "hold*" [$inst getName]]} {
      dict set before [$inst getName] 1
    }
  }
  ord::clear
  if {![dict size $before]} {
    puts "ERROR: $::env(HOLD_CELLS_BEFORE_DB) holds no hold cell"
    exit 2
  }
}

# Power by instance, in watts
set power [dict create]
if {$::env(HOLD_CELLS_POWER) ne ""} {
  set table [open $::env(HOLD_CELLS_POWER)]
  set lines [split [string trimright [read $table] "\n"] "\n"]
  close $table
  if {[lindex $lines 0] ne [join {instance cell internal_w switching_w leakage_w total_w} "\t"]} {
    puts "ERROR: $::env(HOLD_CELLS_POWER) lacks the header instance, cell, internal_w, switching_w, leakage_w, total_w"
    exit 2
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      puts "ERROR: unparsed line in $::env(HOLD_CELLS_POWER): $line"
      exit 2
    }
    dict set power [lindex $fields 0] [lindex $fields 5]
  }
}

read_db $::env(HOLD_CELLS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc outputs {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

array set groups {}
array set areas {}
array set watts {}
array set routed {}
set total 0
set missing 0
foreach inst [$block getInsts] {
  if {![string match "hold*" [$inst getName]]} {
    continue
  }
  incr total
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  set watt 0.0
  if {[dict size $power]} {
    if {[dict exists $power $name]} {
      set watt [dict get $power $name]
    } else {
      incr missing
    }
  }
  set nets [outputs $inst]
  set sink "open"
  for {set step 0} {$step < 64 && [llength $nets] && $sink eq "open"} {incr step} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]]} {
      set sink "output port"
      break
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set load [$term getInst]
      if {[is_buffer $load]} {
        lappend nets {*}[outputs $load]
        continue
      }
      set path [split [string map {\\ {}} [$load getName]] .]
      set top [expr {[llength $path] > 1 ? [lindex $path 0] : "top level"}]
      if {[[$load getMaster] isBlock]} {
        set sink "$top macro"
      } elseif {[[$load getMaster] isSequential]} {
        set sink "$top [[$term getMTerm] getName]"
      } else {
        set sink "$top logic"
      }
      break
    }
  }
  incr groups($sink)
  set areas($sink) [expr {[info exists areas($sink)] ? $areas($sink) + $area : $area}]
  set watts($sink) [expr {[info exists watts($sink)] ? $watts($sink) + $watt : $watt}]
  if {![info exists routed($sink)]} {
    set routed($sink) 0
  }
  if {[dict size $before] && ![dict exists $before $name]} {
    incr routed($sink)
  }
}
if {$missing} {
  puts "ERROR: $missing hold cells have no row in $::env(HOLD_CELLS_POWER)"
  exit 2
}
set stage [expr {[dict size $before] ? "route stage" : "-"}]
set unit [expr {[dict size $power] ? "uW" : "-"}]
puts "hold cells: $total"
puts [format "  %-40s %6s %10s %10s %12s" group cells "area um2" "power $unit" $stage]
set sums {0 0.0 0.0 0}
foreach name [lsort [array names groups]] {
  set row [list $groups($name) $areas($name) [expr {$watts($name) * 1e6}] $routed($name)]
  puts [format "  %-40s %6d %10.1f %10s %12s" $name [lindex $row 0] [lindex $row 1] \
    [expr {$unit eq "-" ? "-" : [format %.1f [lindex $row 2]]}] [expr {$stage eq "-" ? "-" : [lindex $row 3]}]]
  set sums [lmap a $sums b $row {expr {$a + $b}}]
}
puts [format "  %-40s %6d %10.1f %10s %12s" "all" [lindex $sums 0] [lindex $sums 1] \
  [expr {$unit eq "-" ? "-" : [format %.1f [lindex $sums 2]]}] [expr {$stage eq "-" ? "-" : [lindex $sums 3]}]]

foreach prefix {bond_ apb_p raster_ready} {
  set count 0
  set hold 0
  foreach port [$block getBTerms] {
    if {![string match "${prefix}*" [$port getName]] || [$port getIoType] ne "INPUT"} {
      continue
    }
    set nets [list [$port getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach term [$net getITerms] {
        if {[$term isInputSignal] && [is_buffer [$term getInst]]} {
          incr count
          if {[string match "hold*" [[$term getInst] getName]]} {
            incr hold
          }
          lappend nets {*}[outputs [$term getInst]]
        }
      }
    }
  }
  puts "inputs ${prefix}*: $count buffers behind the ports, $hold of them hold cells"
}
