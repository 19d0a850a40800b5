# CLOCK WIRES
# The tree is routed on M5 and M6. The platform estimates clock wires at
# 51 ohm/um, where M5 has 19, which would build a tree for wires that are not
# there.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# apart from the registers. Their clock pins, or the clock pins of their gates,
# are taken off before the tree is built and hung on the register tree
# afterwards (clock_tree_balance.tcl).
global macro_clock_pins
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]

    # A gated macro: its gate's clock pin leaves the tree, and the gate stays
    # on the macro's pin.
    set gate ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match "ICG*" [[[$term getInst] getMaster] getName]]} {
        set gate [[$term getInst] findITerm CLK]
      }
    }
    if {$gate ne ""} {
      lappend macro_clock_pins [list $gate [$gate getNet] $clocks $iterm]
      $gate disconnect
    } else {
      lappend macro_clock_pins [list $iterm $net $clocks $iterm]
      $iterm disconnect
    }
  }
}
utl::info FLW 951 "[llength $macro_clock_pins] macro clock pins taken off their trees."
