# The RTL's clock gates on a routed database, without the two clock
# controllers' own: name, master and bounding box in DEF units, one a line,
# for the layout picture to mark.
read_db $::env(GATES_DB)
set out [open $::env(GATES_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] || [string match u_clock_controller_* $name]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [join [list $name $master [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
  incr count
}
close $out
puts "gate_cells: $count clock gates"
if {$count == 0} {
  puts "ERROR: no clock gate in $::env(GATES_DB)"
  exit 1
}
