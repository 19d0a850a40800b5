# HOLD PASS REPLAY
# Release 1.3's route stage hold pass (flow/lp/route_finish.tcl), run again
# from the state before it (scripts/hold_replay_state.tcl) with its
# extraction, in one of these cases (REPLAY_CASE):
#   released       as release 1.3 runs it
#   no_derates     every mode's timing derates removed
#   clock_derates  the derates on clock paths alone
#   data_derates   the derates on data paths alone
#   missed_only    as released, with the options in REPLAY_HOLD_ARGS
#   dont_use       as missed_only, with the flow's don't-use list, as
#                  release 1.4's pass runs
# Before the pass it counts, in each scene, the endpoints under the pass's
# margin, and after it the buffers that the pass added. It shows under which
# mode, corner and parasitics release 1.3's pass saw its endpoints below the
# margin (design review, M2; run record sp02). Read-only: nothing is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_before_hold.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set case $::env(REPLAY_CASE)
if {$case ni {released no_derates clock_derates data_derates missed_only dont_use}} {
  puts "ERROR: unknown REPLAY_CASE $case"
  exit 2
}
set margin $::env(ROUTE_HOLD_MARGIN)
set spef $::env(RESULTS_DIR)/5_2_route_trim.spef
if {![file exists $spef]} {
  puts "ERROR: no file $spef"
  exit 2
}

source [file join $::env(REPLAY_FLOW_DIR) timing_modes.tcl]
setup_timing_modes [list read_spef $spef]

# DERATES
# As release 1.3's constraints set them: cells and nets by 0.95 early and
# 1.05 late, the macros' cells by 0.90 and 1.10.
proc set_derates {kind} {
  set_timing_derate -early 0.95 -cell_delay $kind
  set_timing_derate -late 1.05 -cell_delay $kind
  set_timing_derate -early 0.95 -net_delay $kind
  set_timing_derate -late 1.05 -net_delay $kind
  foreach cell [get_lib_cells -quiet {*/fakeram7_* */fakeregfile_*}] {
    set_timing_derate -early 0.90 -cell_delay $kind $cell
    set_timing_derate -late 1.10 -cell_delay $kind $cell
  }
}
if {$case in {no_derates clock_derates data_derates}} {
  foreach mode [concat func $::env(TEST_MODES)] {
    set_mode $mode
    unset_timing_derate
    if {$case eq "clock_derates"} {
      set_derates -clock
    } elseif {$case eq "data_derates"} {
      set_derates -data
    }
  }
  set_mode func
}

# ENDPOINTS UNDER THE MARGIN, BY SCENE
proc under_margin {margin} {
  set lines {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set ends [find_timing_paths -path_delay min -scenes $name -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1]
    set worst ""
    foreach end [find_timing_paths -path_delay min -scenes $name -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set worst [expr {$worst eq "" ? "none" : "[format %.1f $worst] ps"}]
    set on_macros 0
    foreach end $ends {
      set pin [get_property $end endpoint]
      if {![get_property $pin is_port] && [string match "fake*" [get_property [get_property $pin instance] ref_name]]} {
        incr on_macros
      }
    }
    lappend lines "$name: [llength $ends] endpoints under $margin ps ($on_macros on memory macro pins), worst $worst"
  }
  return $lines
}
foreach line [under_margin $margin] {
  utl::info FLW 907 "Replay $case, before the pass, $line."
}

# THE PASS
# As released: every cell and the clock nets held, so it only adds buffers.
set block [ord::get_db_block]
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] 1
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
set args [list -hold -hold_margin $margin -skip_pin_swap -skip_cell_moves]
if {$case eq "dont_use"} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {$case in {missed_only dont_use}} {
  foreach arg $::env(REPLAY_HOLD_ARGS) {
    if {$arg ni $args} {
      lappend args $arg
    }
  }
}
repair_timing {*}$args
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    incr added
  }
}
utl::info FLW 908 "Replay $case: the pass added $added buffers ([join $args { }])."
foreach line [under_margin $margin] {
  utl::info FLW 909 "Replay $case, after the pass on estimated parasitics for its nets, $line."
}
