# deliberate test bug: the synthesized database with the spare tie of revision
# bit 3 removed, as synthesis leaves it without the keep attributes. The
# floorplan's revision tie hook must stop on it with FLW-0933.
read_db $::env(TIES_DB)
set block [ord::get_db_block]

set spare [$block findInst u_apb_registers.u_revision.u_bit3_high]
if {$spare eq "NULL"} {
  puts "ERROR: the database has no u_apb_registers.u_revision.u_bit3_high to remove"
  exit 2
}
set net [[$spare findITerm H] getNet]
odb::dbInst_destroy $spare
odb::dbNet_destroy $net

source [file join [file dirname [info script]] .. .. flow spare floorplan_ties.tcl]
