# INPUTS
# The synthesized netlist, the flow's settings for the slow Liberty and the
# synthesis' module paths. The check exits 1 on any finding and 2 if it
# cannot run.
foreach name {RESET_NETLIST RESET_SETTINGS RESET_MODULE_PATHS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "ERROR: $name names no file"
    exit 2
  }
}

set settings [open $::env(RESET_SETTINGS)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^([A-Z_]+): (.*)$} $line -> key value]} {
    set setting($key) $value
  }
}
close $settings

# DESIGN
foreach lib $setting(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(RESET_NETLIST)
link_design readout_slice

# Functional mode, where the domain resets come from their synchronizers
set_case_analysis 0 [get_ports test_mode]

# SYNCHRONIZERS
# A reset that reaches a flop of a reset synchronizer or a two-flop
# synchronizer, at its clear or its D, is the intended crossing. Those flops
# are told apart by the instance paths that synthesis lists for the two
# modules, and every reset synchronizer's select gives one domain reset.
set synchronizers {}
set domain_resets {}
set paths [open $::env(RESET_MODULE_PATHS)]
foreach line [lrange [split [read $paths] "\n"] 1 end] {
  lassign [split $line "\t"] module path
  if {$module eq "reset_synchronizer"} {
    lappend synchronizers $path
    lappend domain_resets [get_pins $path.u_select/Y]
  } elseif {$module eq "sync_bits"} {
    lappend synchronizers $path
  }
}
close $paths

proc in_synchronizer {name} {
  foreach path $::synchronizers {
    if {[string first "$path." $name] == 0} {
      return 1
    }
  }
  return 0
}

# RESETS
# A select's output is its domain's reset as the registers take it, and like
# the ports it is asserted at 0.
set resets [concat $domain_resets [get_ports rst_*_n]]
puts "resets: [llength $resets] ([join [lmap reset $resets {get_full_name $reset}] {, }])"
if {[llength $domain_resets] == 0 || [llength $resets] == [llength $domain_resets]} {
  puts "FAIL: no reset synchronizer or no reset port found"
  exit 1
}

set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}

# ENDPOINTS
# Every register pin, macro pin and output port that a reset reaches through
# combinational logic, with the reset at 0. A register is reset by it when the
# timer's constant propagation holds its D at 0 or 1, or its clear or preset
# at 0 (the kit's asynchronous pins are active low). A clock gate's enable
# counts as a register. A macro pin always fails: no reset clears the tables.
# Bit indexes are dropped, so that a finding names the register.
set failures [dict create]
set total_forced 0
foreach reset $resets {
  set reset_name [get_full_name $reset]
  set ends [get_fanout -from $reset -endpoints_only -flat -trace_arcs enabled]
  set_case_analysis 0 $reset
  set count [dict create reached 0 forced 0 synchronizer 0 ports 0 held 0 failing 0]

  foreach pin $ends {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      dict incr count ports
      continue
    }
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![get_property $cell is_sequential] && ![get_property $cell is_memory]} {
      # a gate whose other input test_mode holds
      dict incr count held
      continue
    }
    dict incr count reached
    set value [sta::pin_sim_logic_value $pin]
    set register [regsub -all {\[[0-9]+\]} [regsub {\$_[A-Z0-9_]*_/} $name /] {}]

    if {[get_property $cell is_memory]} {
      set reason "a macro pin"
    } elseif {[in_synchronizer $name]} {
      dict incr count synchronizer
      continue
    } elseif {[dict exists $clock_pins $name]} {
      set reason "a clock pin"
    } elseif {[dict exists $async_pins $name] ? $value eq "0" : $value in {0 1}} {
      dict incr count forced
      continue
    } else {
      set reason "not held by the reset"
    }
    dict incr count failing
    dict lappend failures "$reset_name reaches $register, $reason" $name
  }

  unset_case_analysis $reset
  incr total_forced [dict get $count forced]
  puts [format "%-28s %5d register and macro pins: %4d held by the reset, %3d at synchronizers, %3d failing;\
    %2d output ports; %2d gates held by test_mode" $reset_name [dict get $count reached] [dict get $count forced] \
    [dict get $count synchronizer] [dict get $count failing] [dict get $count ports] [dict get $count held]]
  if {[dict get $count reached] == 0} {
    dict lappend failures "$reset_name reaches no register" $reset_name
  }
}

# RESULT
if {$total_forced == 0} {
  dict lappend failures "no register is held by any reset, so nothing was checked" -
}
dict for {finding pins} $failures {
  puts "FAIL: $finding ([llength $pins] [expr {[llength $pins] == 1 ? {pin} : {pins}}])"
}
if {[dict size $failures] > 0} {
  puts "RESET PATHS FAIL: [dict size $failures] findings"
  exit 1
}
puts "RESET PATHS PASS"
exit 0
