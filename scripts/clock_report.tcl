# TARGETS
# From the specification's Clocks and modes section, at the slow corner. Each
# clock is reported in the modes under report, its insertion targets are held
# in those under modes, and its skew limit in every mode reported. pclk and
# scan_clk have no targets. The check exits 1 on a miss and 2 if it cannot run.
# Spare flops are held to their clock's whole window.
set targets {
  clk_pix {report {func shift capture} modes {func capture} all {280 350} mean {310 330} flops {305 345}
    spare {280 350} macros {285 315} skew 80}
  clk_bond {report {func shift capture} modes {func shift capture} all {0 350} spare {0 350} skew 80}
  pclk {report {func}}
  scan_clk {report {shift capture}}
}
set mode $::env(CLOCK_MODE)
set domain_skew {}
if {[info exists ::env(CLOCK_DOMAIN_SKEW)]} {
  set domain_skew $::env(CLOCK_DOMAIN_SKEW)
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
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

# Insertion at a clock pin: the mean of early and late arrival of the clock's
# rising edge, which reaches the pin as a fall where the tree inverts.
proc insertion {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  if {$rise_early eq "---"} {
    set rise_early $fall_early
    set rise_late $fall_late
  }
  if {$rise_early eq "---"} {
    return ""
  }
  return [expr {($rise_early + $rise_late) / 2.0}]
}

proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] $mean [lindex $values end]]
}

# Clock pins behind a clock gate, through the buffers of its subtree
proc gate_sinks {inst} {
  set pins {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend pins [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# Fast domain of a clock pin by its tree: the clock controller whose join
# drives it through buffers and gates, or none
proc tree_domain {pin} {
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_name [$pin port]]]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    foreach {name domain} {u_clock_controller_pix.u_join pix u_clock_controller_bond.u_join bond} {
      if {[$inst getName] eq $name} {
        return $domain
      }
    }
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc in_range {value range} {
  lassign $range low high
  return [expr {$value >= $low && $value <= $high}]
}

if {[catch {

set settings [read_settings $::env(CLOCK_SETTINGS)]
foreach file [list $::env(CLOCK_DB) $::env(CLOCK_SDC) {*}$::env(CLOCK_SPEF)] {
  if {![file exists $file]} {
    error "no file $file"
  }
}
foreach lib [dict get $settings SLOW_LIB_FILES] {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Extracted parasitics; a layout without routes gets the placement estimate.
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# The mode's constraints, with the tree built
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# SPARE FLOPS
# The spare clusters' flops, by their top-level names. The RTL's own
# u_raster_output.spare_data registers do not match. Each must be reached by
# one of the mode's clocks. SPARE_CELLS requires them.
set spare_seen [dict create]
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    dict set spare_seen [$inst getName] 0
  }
}
if {[info exists ::env(SPARE_CELLS)] && ![dict size $spare_seen]} {
  fail "$mode: no spare flop (spare_*) in the layout"
}

set listed_found 0
set gates_found 0
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-8s %-9s %-6s %6s %8s %8s %8s %8s" mode clock kind sinks min mean max skew]

dict for {clock target} $targets {
  if {$mode ni [dict get $target report]} {
    continue
  }
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "$mode: no clock $clock"
    continue
  }

  # Flops, without clock gates and macros. A register whose clock the mode's
  # case analysis stops short of it is not reached in this mode.
  set flops {}
  set spare {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $spare_seen [$inst getName]]} {
      dict set spare_seen [$inst getName] 1
      lappend spare $pin
      continue
    }
    set gate 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [llength [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] clocks]]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend flops $pin
    }
  }

  # Macro clock pins that this clock reaches
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        lappend macros $pin
      }
    }
  }

  set times [dict create flops {} spare {} macros {}]
  foreach kind {flops spare macros} {
    foreach pin [set $kind] {
      set time [insertion $pin $clock]
      if {$time eq ""} {
        fail "$mode: $clock has no arrival at [get_full_name $pin]"
        continue
      }
      dict lappend times $kind $time
    }
  }
  # CLOCK_LISTED names a table whose first column lists flops, such as an ECO's
  # new ones: they are reported alone, held to the flops' window.
  if {[info exists ::env(CLOCK_LISTED)]} {
    set listed [dict create]
    set channel [open $::env(CLOCK_LISTED)]
    foreach line [split [read $channel] "\n"] {
      if {$line ne ""} {
        dict set listed [string map {\\ {}} [lindex [split $line "\t"] 0]] 1
      }
    }
    close $channel
    set chosen {}
    foreach pin $flops time [dict get $times flops] {
      if {[dict exists $listed [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} {
        lappend chosen $time
      }
    }
    if {![llength $chosen]} {
      continue
    }
    incr listed_found [llength $chosen]
    dict set times flops $chosen
    dict set times spare {}
    dict set times macros {}
  }
  set all [concat [dict get $times flops] [dict get $times spare] [dict get $times macros]]
  if {![llength $all]} {
    fail "$mode: $clock reaches no register"
    continue
  }
  dict set times all $all

  # scan_clk by functional domain: the fast clock that also reaches the pin
  # or whose controller drives its tree, or the pclk domain. CLOCK_DOMAIN_SKEW
  # holds each domain's skew, and then the clock controllers' own scan-enable
  # flops, which scan_clk clocks ahead of every tree, are reported on their own.
  set kinds {flops spare macros all}
  if {$clock eq "scan_clk"} {
    set kinds {pix bond pclk spare all}
    if {$domain_skew ne ""} {
      set kinds {pix bond pclk controllers spare all}
    }
    dict set times spare {}
    foreach pin [concat $flops $spare $macros] {
      set reached [lmap found [get_property $pin clocks] {get_name $found}]
      set domain [expr {"clk_pix" in $reached ? "pix" : ("clk_bond" in $reached ? "bond" : "pclk")}]
      # Where the mode holds the fast gates closed, only scan_clk reaches the
      # pin, and the tree tells its domain.
      if {$domain eq "pclk" && [tree_domain $pin] ne ""} {
        set domain [tree_domain $pin]
      }
      if {$domain_skew ne "" && [string match "u_clock_controller_*" [get_full_name [get_cells -of_objects $pin]]]} {
        set domain controllers
      }
      set time [insertion $pin $clock]
      if {$time ne ""} {
        dict lappend times $domain $time
        if {$pin in $spare} {
          dict lappend times spare $time
        }
      }
    }
  }

  # Report and targets
  set held [expr {[dict exists $target modes] && $mode in [dict get $target modes]}]
  foreach kind $kinds {
    if {![dict exists $times $kind] || ![llength [dict get $times $kind]]} {
      continue
    }
    lassign [summary [dict get $times $kind]] low mean high
    set skew [expr {$high - $low}]
    puts $report [format "%-8s %-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $mode $clock $kind \
      [llength [dict get $times $kind]] $low $mean $high $skew]
    if {$kind eq "all" && [dict exists $target skew] && $skew > [dict get $target skew]} {
      fail "$mode: $clock skew [format %.1f $skew] ps, over [dict get $target skew] ps"
    }
    if {$domain_skew ne "" && ($kind in {pix bond pclk} || ($clock eq "pclk" && $kind eq "all"))
        && $skew > $domain_skew} {
      fail "$mode: $clock skew in the $kind domain [format %.1f $skew] ps, over $domain_skew ps"
    }
    if {!$held || ![dict exists $target $kind]} {
      continue
    }
    if {$kind eq "spare"} {
      foreach pin $spare {
        set time [insertion $pin $clock]
        if {$time ne "" && ![in_range $time [dict get $target spare]]} {
          fail "$mode: $clock at spare flop [get_full_name [$pin instance]] [format %.1f $time] ps,\
            outside [dict get $target spare] ps"
        }
      }
      continue
    }
    foreach value [list $low $high] {
      if {![in_range $value [dict get $target $kind]]} {
        fail "$mode: $clock $kind insertion [format %.1f $value] ps, outside [dict get $target $kind] ps"
      }
    }
    if {$kind eq "all" && [dict exists $target mean] && ![in_range $mean [dict get $target mean]]} {
      fail "$mode: $clock mean insertion [format %.1f $mean] ps, outside [dict get $target mean] ps"
    }
  }

  # CLOCK_GATES lists the flops and macros behind each clock gate of the RTL's
  # macros and register groups, one line a gate, held to the clock's window.
  if {[info exists ::env(CLOCK_GATES)]} {
    foreach inst [$block getInsts] {
      if {![string match "ICG*" [[$inst getMaster] getName]] || [string match "u_clock_controller_*" [$inst getName]]} {
        continue
      }
      set gate_times {}
      foreach pin [gate_sinks $inst] {
        set time [insertion $pin $clock]
        if {$time ne ""} {
          lappend gate_times $time
        }
      }
      if {![llength $gate_times]} {
        continue
      }
      incr gates_found
      lassign [summary $gate_times] low mean high
      puts $report [format "%-8s %-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f %s" $mode $clock gate \
        [llength $gate_times] $low $mean $high [expr {$high - $low}] [$inst getName]]
      if {$held && [dict exists $target all]} {
        foreach value [list $low $high] {
          if {![in_range $value [dict get $target all]]} {
            fail "$mode: $clock behind [$inst getName] [format %.1f $value] ps, outside [dict get $target all] ps"
          }
        }
      }
    }
  }
}
close $report
dict for {name reached} $spare_seen {
  if {!$reached} {
    fail "$mode: spare flop $name has no clock of the mode"
  }
}
if {[info exists ::env(CLOCK_GATES)] && $gates_found == 0} {
  fail "$mode: no clock gate of the RTL reaches a clock pin"
}
if {[info exists ::env(CLOCK_LISTED)] && $listed_found == 0} {
  fail "$mode: no clock reaches a listed flop"
}

} message]} {
  puts "ERROR: clock report could not run: $message"
  exit 2
}

puts [exec cat $::env(CLOCK_REPORT)]
if {$failures} {
  puts "clock report: $failures targets missed"
  exit 1
}
puts "clock report: every target met"
exit 0
