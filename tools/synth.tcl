source [file join [file dirname [info script]] inputs.tcl]

set settings [read_settings $::env(SYNTH_SETTINGS)]
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Cells first, since the first file sets the units, and the macros last.
foreach lib [dict get $settings SLOW_LIB_FILES] {
  read_liberty $lib
}
read_lef [dict get $settings TECH_LEF]
read_lef [dict get $settings SC_LEF]
foreach lef [dict get $settings ADDITIONAL_LEFS] {
  read_lef $lef
}
set_dont_use [dict get $settings SYNTH_DONT_USE]

# DESIGN
lassign [read_file_list $::env(SYNTH_FILE_LIST)] files includes
set options {}
foreach folder $includes {
  lappend options -include $folder
}
read_rtl -top $top {*}$options {*}$files

# Registers pair by name with the RTL, none is merged away, and none stores
# its complement, so that the sign-off structure check and the equivalence
# check both follow the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages

write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -group_path_count 20 > $out/paths.txt

# Figures for the floorplan and the runs table
set cells 0
set flops 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } else {
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[string match "DFF*" [get_property $cell ref_name]]} {
      incr flops
    }
  }
}
set figures [open $out/figures.txt w]
puts $figures "cells $cells"
puts $figures "flops $flops"
puts $figures "cell_area_um2 [format %.1f $area]"
puts $figures "macro_area_um2 [format %.1f $macro_area]"
close $figures
