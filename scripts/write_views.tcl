# INPUTS
# VIEW_KIND is liberty (one corner a session, since with several loaded the
# fast model takes the slow clock-to-output), lef, or sdc (one mode, with
# every corner loaded so that the port references hold at each).
set kind $::env(VIEW_KIND)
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

# ABSTRACT
if {$kind eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out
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

# VIEWS
if {$kind eq "liberty"} {
  write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $out
} else {
  write_sdc -no_timestamp -digits 4 $out
}
if {![file exists $out] || [file size $out] == 0} {
  puts "ERROR: $out was not written"
  exit 2
}
