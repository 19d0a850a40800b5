# The design is only linked, with PATH_MODULES kept whole, so that their
# instances stay visible and their paths can be listed.

source [file join [file dirname [info script]] inputs.tcl]

set settings [read_settings $::env(SYNTH_SETTINGS)]
foreach lib [dict get $settings SLOW_LIB_FILES] {
  read_liberty $lib
}
lassign [read_file_list $::env(SYNTH_FILE_LIST)] files includes
set options {}
foreach folder $includes {
  lappend options -include $folder
}
read_rtl -top $::env(SYNTH_TOP) {*}$options {*}$files

set modules [dict get $settings PATH_MODULES]
set_keep_hierarchy {*}$modules
link_design

set table [open $::env(SYNTH_OUT)/module_paths.tsv w]
puts $table "module\tpath"
foreach cell [get_cells -hierarchical -filter "is_hierarchical == true"] {
  set module [get_property $cell ref_name]
  foreach name $modules {
    if {$module eq $name || [string match "${name}__*" $module]} {
      puts $table "$name\t[string map {/ .} [get_full_name $cell]]"
    }
  }
}
close $table
