# deliberate test bug: takes one spare gate's input off its tie, so that the
# input is left open in a copy of the database
read_db $::env(SPARE_START_DB)
set block [ord::get_db_block]
set victim ""
foreach inst [$block getInsts] {
  if {[string match "spare_*_nand2_0" [$inst getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  puts "ERROR: no spare NAND2 in $::env(SPARE_START_DB)"
  exit 2
}
set iterm [$victim findITerm A]
set net [$iterm getNet]
if {$net eq "NULL"} {
  puts "ERROR: [$victim getName]/A is open already"
  exit 2
}

# A dont_touch cell or net keeps its pins, so the hold is lifted around the
# change.
set cell_held [$victim isDoNotTouch]
set net_held [$net isDoNotTouch]
$victim setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$victim setDoNotTouch $cell_held
$net setDoNotTouch $net_held
write_db $::env(SPARE_BROKEN_DB)
puts "self-test: [$victim getName]/A taken off [$net getName] in $::env(SPARE_BROKEN_DB)"
