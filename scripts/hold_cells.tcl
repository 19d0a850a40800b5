# HOLD CELLS BY GROUP
# A report, not a check: the buffers of the routed layout named hold* (those
# of every hold repair: the tree stage's, the trim's and the route stage's
# pass), each counted at the first register, macro or port that its chain of
# buffers reaches, by top-level instance and pin; and the buffers behind the
# bond, APB and raster_ready input ports, hold* or not. It compares releases
# laid out alike (run record sp01). Input: HOLD_CELLS_DB, a routed database.
if {![info exists ::env(HOLD_CELLS_DB)] || ![file exists $::env(HOLD_CELLS_DB)]} {
  puts "ERROR: HOLD_CELLS_DB is not set or does not exist"
  exit 2
}
read_db $::env(HOLD_CELLS_DB)
set block [ord::get_db_block]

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
set total 0
foreach inst [$block getInsts] {
  if {![string match "hold*" [$inst getName]]} {
    continue
  }
  incr total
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
}
puts "hold cells: $total"
foreach name [lsort [array names groups]] {
  puts [format "  %-40s %6d" $name $groups($name)]
}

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
