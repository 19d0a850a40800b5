# INPUTS
set mode $::env(PAIRS_MODE)
foreach file [list $::env(PAIRS_DB) $::env(PAIRS_SETTINGS) $::env(PAIRS_SDC)] {
  if {![file exists $file]} {
    puts "ERROR: no file $file"
    exit 2
  }
}
set settings [open $::env(PAIRS_SETTINGS)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^([A-Z_]+): (.*)$} $line -> key value]} {
    set setting($key) $value
  }
}
close $settings

# DESIGN
# Setup and hold are both read at the slow corner: the pairs and endpoints do
# not depend on the corner. Without parasitics the placed layout is timed on
# estimated wires.
foreach lib $setting(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PAIRS_DB)
if {[info exists ::env(PAIRS_SPEF)] && $::env(PAIRS_SPEF) ne ""} {
  read_spef $::env(PAIRS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PAIRS_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# CLOCK PAIRS
# For each launch and capture clock, the endpoints timed for setup and hold,
# and of the setup endpoints those under a set_max_delay and those under the
# clock relation alone. A pair of two clocks with endpoints under the clock
# relation alone is a crossing without a bound.
proc endpoints {ends} {
  lsort -unique [lmap end $ends {get_full_name [get_property $end endpoint]}]
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set out [open $::env(PAIRS_OUT) w]
puts $out [join {mode launch capture setup bounded "clock relation" hold} "\t"]
set unbounded 0
foreach launch $clocks {
  foreach capture $clocks {
    set setup_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    set hold_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
      -group_path_count 1000000 -endpoint_path_count 1]
    set bounded {}
    set related {}
    foreach end $setup_ends {
      if {[$end is_path_delay]} {
        lappend bounded $end
      } else {
        lappend related $end
      }
    }
    set counts [list [llength [endpoints $setup_ends]] [llength [endpoints $bounded]] \
      [llength [endpoints $related]] [llength [endpoints $hold_ends]]]
    if {[lindex $counts 0] == 0 && [lindex $counts 3] == 0} {
      continue
    }
    puts $out [join [list $mode $launch $capture {*}$counts] "\t"]
    if {$launch ne $capture && [lindex $counts 2] > 0} {
      incr unbounded
      puts "$mode: $launch to $capture: [lindex $counts 2] endpoints without a bound, such as\
        [lrange [endpoints $related] 0 2]"
    }
  }
}
close $out

# TIMED ENDPOINTS
# Every endpoint with a setup or a hold check in this mode, from any clock or
# from an unclocked input, one a line
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
  set file [open $::env(PAIRS_OUT).$check w]
  puts $file [join [endpoints $ends] "\n"]
  close $file
}
puts "$mode: $unbounded clock pairs without a bound"
exit 0
