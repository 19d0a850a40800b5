# INPUTS
foreach name {ECO_PLACE_DB ECO_SETTINGS ECO_REPAIR_DB ECO_ROUTE_DB ECO_NEW_CELLS ECO_TOUCHED ECO_ADDED} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
foreach file [list $::env(ECO_PLACE_DB) $::env(ECO_SETTINGS)] {
  if {![file exists $file]} {
    puts "ERROR: no file $file"
    exit 2
  }
}
set settings [open $::env(ECO_SETTINGS)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^([A-Z_]+): (.*)$} $line -> key value]} {
    set ::env($key) $value
  }
}
close $settings
set ::env(FLOW_SDC_FILE) [file normalize constraints/func.sdc]
set ::env(TEST_MODES) "shift capture"

# DESIGN
# Release 1.0's own scenes: the functional mode at both corners, and a slow
# and a fast scene for each test mode.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_PLACE_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/route_layers.tcl
source flow/timing_modes.tcl

set new_names [dict create]
set listing [open $::env(ECO_NEW_CELLS)]
foreach line [split [read $listing] "\n"] {
  if {$line ne ""} {
    dict set new_names [lindex [split $line "\t"] 0] 1
  }
}
close $listing

# Nets whose pins the join changed: every net of a new cell, since a moved
# pin of release 1.0 always lands on a new cell's net
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}

# GLOBAL ROUTES OF THE TOUCHED NETS
# Their old wires no longer reach every pin, so they are routed again.
proc destroy_wires {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires $block [dict keys $touched]
global_route -start_incremental
global_route -end_incremental
setup_timing_modes {estimate_parasitics -global_routing}
proc worst {kind} {
  return [format %.1f [expr {[sta::worst_slack_cmd $kind] * 1e12}]]
}
utl::info ECO 20 "Before repair: setup [worst max] ps, hold [worst min] ps over every mode and corner."

# REPAIR
# Release 1.0's cells may be neither moved, resized nor removed, and its nets
# that the join left alone keep their signed-off timing, so repair works on the
# new cells and on buffers in the touched nets. New buffers are placed with
# release 1.0's cells locked.
set start_insts {}
set start_names [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend start_insts $inst
    dict set start_names [$inst getName] [$inst getLocation]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_cell_moves
repair_timing -hold -hold_margin 20 -skip_pin_swap -skip_cell_moves

# Repair can shift a neighbour by a site to make room, so every start cell goes
# back to its place first and the new cells legalize around them.
set returned 0
foreach inst $start_insts {
  if {[$inst getLocation] ne [dict get $start_names [$inst getName]]} {
    $inst setLocation {*}[dict get $start_names [$inst getName]]
    incr returned
  }
}
set locked {}
foreach inst $start_insts {
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
foreach inst $start_insts {
  if {[$inst getLocation] ne [dict get $start_names [$inst getName]]} {
    utl::error ECO 23 "Release 1.0's cell [$inst getName] moved in repair."
  }
}
utl::info ECO 24 "$returned cells of release 1.0 that repair had shifted are back in place."
foreach inst $start_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Nets of the cells that repair added or changed are touched too.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    if {![dict exists $new_names [$inst getName]]} {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}
destroy_wires $block [dict keys $touched]
global_route -end_incremental
estimate_parasitics -global_routing
utl::info ECO 21 "Repair added $added cells. After repair: setup [worst max] ps, hold [worst min] ps."
write_db $::env(ECO_REPAIR_DB)

set file [open $::env(ECO_TOUCHED) w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file

# DETAILED ROUTE AND FILL
# The router keeps the wires of untouched nets and wires the rest.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error ECO 22 "Detailed routing left $violations violations."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_ROUTE_DB)

# Every cell that the ECO added, for the layout picture
set listing [open $::env(ECO_ADDED) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $start_names [$inst getName]] && ![string match "FILLER*" $master] && ![string match "DECAP*" $master]} {
    set box [$inst getBBox]
    puts $listing "[$inst getName]\t$master\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
}
close $listing
