# SPARE FLOPS AND SCAN STITCHING
# The stitcher takes every scan flop that a clock reaches, so the spare flops
# are taken out while it runs and put back as they were.

set block [ord::get_db_block]
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match "spare_*" [$inst getName]] || ![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  lappend spare_flops [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] $pins]
}

# The tie nets are dont_touch, which bars taking a pin off them.
set held_nets [dict create]
foreach entry $spare_flops {
  lassign $entry name master location orient status pins
  foreach {pin net} $pins {
    if {[$net isDoNotTouch]} {
      dict set held_nets [$net getName] $net
      $net setDoNotTouch 0
    }
  }
  odb::dbInst_destroy [$block findInst $name]
}

source [file join [file dirname [info script]] .. scan_stitch.tcl]

foreach entry $spare_flops {
  lassign $entry name master location orient status pins
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
}
dict for {name net} $held_nets {
  $net setDoNotTouch 1
}
global_connect
utl::info FLW 999 "[llength $spare_flops] spare flops kept out of the scan chains."
