source [file join [file dirname [info script]] .. clock_cells.tcl]

# REVISION TIES
# The revision byte's 16 tie cells and their nets are marked dont_touch, so
# that they keep their names and each bit net keeps all its loads on one tie.
# Without this the placement's repair gives the second load of each bit a tie
# of its own, which a metal change of the named tie would not reach.

proc keep_revision_ties {} {
  set block [ord::get_db_block]
  set path u_apb_registers.u_revision
  set kept {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set drivers 0
    foreach {side master pin} {high TIEHIx1_ASAP7_75t_R H low TIELOx1_ASAP7_75t_R L} {
      set name $path.u_bit${bit}_$side
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 933 "No revision tie $name."
      }
      if {[[$inst getMaster] getName] ne $master} {
        utl::error FLW 934 "Revision tie $name is a [[$inst getMaster] getName], not a $master."
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 935 "Revision tie $name drives no net."
      }

      # The tie of the bit's value drives the bit net, the other one its spare net.
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {[$net getName] eq "$path.bit$bit"} {
        if {$loads < 1} {
          utl::error FLW 936 "Revision bit net [$net getName] has no load."
        }
        incr drivers
      } elseif {[$net getName] eq "$path.bit${bit}_spare"} {
        if {$loads != 0} {
          utl::error FLW 937 "Revision spare net [$net getName] has $loads loads."
        }
      } else {
        utl::error FLW 938 "Revision tie $name drives [$net getName], neither bit$bit nor bit${bit}_spare."
      }

      $inst setDoNotTouch 1
      $net setDoNotTouch 1
      lappend kept "$name [$net getName]"
    }
    if {$drivers != 1} {
      utl::error FLW 939 "Revision bit $bit has $drivers ties on its bit net, not 1."
    }
  }
  utl::info FLW 932 "Revision ties and nets kept as placed in the RTL: [join $kept {, }]."
}

keep_revision_ties
