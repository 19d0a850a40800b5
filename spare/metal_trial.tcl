# METAL-ONLY TRIAL OF RELEASE 1.4
# On a copy of release 1.4's routed and filled database, a fix that changes
# metal and vias alone (integration notes, Release 1.4, Metal-only fixes):
# revision bit 1 moves from its tie to the other tie of its pair, and a spare
# flop and spare gates of the pclk cluster nearest the APB registers return
# IRQ_ENABLE bit 0, one pclk cycle late, at read data bit 8 of address 0x004,
# which reads 0 in release 1.4. No cell is added, moved or resized: only pins
# are joined to other nets. The global router is kept open over the changes,
# the wires of every touched net are removed, and the detailed router routes
# them again. The touched nets, their wire length and layers before and after
# go to TRIAL_CHANGES.
# INPUTS
foreach name {TRIAL_START_DB TRIAL_SETTINGS TRIAL_DB TRIAL_CHANGES} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
foreach file [list $::env(TRIAL_START_DB) $::env(TRIAL_SETTINGS)] {
  if {![file exists $file]} {
    puts "ERROR: no file $file"
    exit 2
  }
}
set settings [open $::env(TRIAL_SETTINGS)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^([A-Z_]+): (.*)$} $line -> key value]} {
    set ::env($key) $value
  }
}
close $settings

# DESIGN
# The Liberty files give the cells' functions, by which the read strobe is found.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TRIAL_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/route_layers.tcl

set revision_path u_apb_registers.u_revision
set revision_bit 1
set source_register {u_apb_registers.irq_enable[0]}
set target_port {apb_prdata[8]}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc find_plain_inst {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error ECO 41 "[llength $found] instances match $pattern, not 1."
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc place_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_function {master} {
  global functions
  if {![info exists functions($master)]} {
    set functions($master) ""
    foreach pin [get_lib_pins -quiet -of_objects [get_lib_cells -quiet */$master]] {
      if {[get_property $pin direction] eq "output"} {
        set functions($master) [get_property $pin function]
      }
    }
  }
  return $functions($master)
}

# READ STROBE
# The strobe of a read of the block's own registers, pready & ~pwrite &
# (paddr[11:3] == 0), and address bit 2 are found by their function, in
# either polarity, since their nets are named by synthesis and repair. Each
# net of the read data's fan-in is simulated 64 patterns at a time, with
# every register, macro and undriven net taken as free.
set mask [expr {(1 << 64) - 1}]

proc random_word {} {
  return [expr {(int(rand() * 4294967296) << 32) | int(rand() * 4294967296)}]
}

proc free_value {net} {
  global bias
  set name [plain_name $net]
  if {[info exists bias($name)]} {
    return [{*}$bias($name)]
  }
  return [random_word]
}

proc rare_one {} {
  return [expr {[random_word] & [random_word] & [random_word] & [random_word]}]
}

proc frequent_one {} {
  return [expr {[random_word] | [random_word]}]
}

proc net_value {net} {
  global values mask
  set id [$net getId]
  if {[info exists values($id)]} {
    return $values($id)
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]} {
    set values($id) [expr {[free_value $net] & $mask}]
    return $values($id)
  }
  set function [output_function [[[$driver getInst] getMaster] getName]]
  if {$function eq "1"} {
    set values($id) $mask
    return $mask
  }
  if {$function eq "0" || ![regexp {^[A-Za-z0-9_!*+^() ]+$} $function] || [regexp {\m[0-9]+\M} $function]} {
    set values($id) [expr {[free_value $net] & $mask}]
    return $values($id)
  }
  set inputs [dict create]
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
      dict set inputs [[$iterm getMTerm] getName] [expr {$input_net eq "NULL" ? 0 : [net_value $input_net]}]
    }
  }
  set formula [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $inputs &]}]
  set values($id) [expr [string map {* & + | ! ~} $formula] & $mask]
  return $values($id)
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error ECO 42 "No port $name."
  }
  return [$port getNet]
}

foreach name {apb_psel apb_penable} {
  set bias($name) frequent_one
}
for {set bit 3} {$bit < 12} {incr bit} {
  set bias(apb_paddr\[$bit\]) rare_one
}

# Nets within eight cells of the read data
set candidates [dict create]
set front {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend front [port_net $block "apb_prdata\[$bit\]"]
}
for {set depth 0} {$depth < 8} {incr depth} {
  set next {}
  foreach net $front {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL" && ![dict exists $candidates [$input_net getName]]} {
        dict set candidates [$input_net getName] $input_net
        lappend next $input_net
      }
    }
  }
  set front $next
}

set strobe_matches [dict create]
set address_matches [dict create]
dict for {name net} $candidates {
  if {![llength [$net getBTerms]]} {
    dict set strobe_matches $name {0 1}
    dict set address_matches $name {0 1}
  }
}
for {set round 0} {$round < 8} {incr round} {
  array unset values
  set strobe [expr {[net_value [port_net $block apb_pready]] & ~[net_value [port_net $block apb_pwrite]]}]
  for {set bit 3} {$bit < 12} {incr bit} {
    set strobe [expr {$strobe & ~[net_value [port_net $block "apb_paddr\[$bit\]"]]}]
  }
  set strobe [expr {$strobe & $mask}]
  set address [net_value [port_net $block "apb_paddr\[2\]"]]
  if {$strobe == 0 || $strobe == $mask} {
    utl::error ECO 43 "The read strobe is constant over 64 patterns."
  }
  foreach {matches reference} [list strobe_matches $strobe address_matches $address] {
    dict for {name polarities} [set $matches] {
      set value [net_value [dict get $candidates $name]]
      set kept {}
      foreach inverted $polarities {
        if {$value == ($inverted ? ($reference ^ $mask) : $reference)} {
          lappend kept $inverted
        }
      }
      if {[llength $kept]} {
        dict set $matches $name $kept
      } else {
        dict unset $matches $name
      }
    }
  }
}
foreach matches {strobe_matches address_matches} {
  if {![dict size [set $matches]]} {
    utl::error ECO 44 "No net of the read data's fan-in matches the $matches."
  }
  utl::info ECO 45 "Nets equal to the [lindex [split $matches _] 0] (1 where inverted):\
    [join [dict map {name polarity} [set $matches] {string cat $polarity}] { }]."
}

# SPARE CLUSTER ON THE APB CLOCK
# A flop's domain is the cell where its clock net's tree ends, traced up
# through buffers and clock gates to a port or a clock multiplexer.
proc clock_root {net} {
  for {set step 0} {$step < 50} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [plain_name [lindex [$net getBTerms] 0]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set function [output_function [[$inst getMaster] getName]]
    set pin [expr {$function in {A !A} ? "A" : "CLK"}]
    if {!($function in {A !A}) && ![[$inst getMaster] isSequential]} {
      return [plain_name $inst]
    }
    set input [$inst findITerm $pin]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [plain_name $inst]
    }
    set net [$input getNet]
  }
  return ""
}

set register [find_plain_inst $block "[string map {\[ \\\[ \] \\\]} $source_register]*"]
set register_q [[$register findITerm QN] getNet]
set apb_root [clock_root [[$register findITerm CLK] getNet]]
set port_buffer [driver_of [port_net $block $target_port]]
if {[output_function [[[$port_buffer getInst] getMaster] getName]] ne "A"} {
  utl::error ECO 46 "$target_port is not driven by a buffer."
}
set port_input [[$port_buffer getInst] findITerm A]
set read_data [$port_input getNet]

set cluster ""
set best 1e18
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_flop_0$} [$inst getName] -> name]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [clock_root $clock] ne $apb_root} {
    continue
  }
  set middle [place_of [$inst findITerm CLK]]
  set cost [expr {[distance $middle [place_of [$register findITerm QN]]] + [distance $middle [place_of $port_input]]}]
  if {$cost < $best} {
    set best $cost
    set cluster $name
  }
}
if {$cluster eq ""} {
  utl::error ECO 47 "No spare cluster has its flops on $apb_root, the clock root of $source_register."
}
utl::info ECO 48 "Spare cluster $cluster, flops on $apb_root, [format %.1f [expr {$best / double($dbu)}]] um\
  from $source_register and the buffer of $target_port."

proc spare {role} {
  global block cluster
  set inst [$block findInst ${cluster}_$role]
  if {$inst eq "NULL"} {
    utl::error ECO 49 "No spare ${cluster}_$role."
  }
  return $inst
}

# The nearest net of each polarity match, and whether it is inverted
proc nearest_match {matches} {
  global block
  set middle [place_of [[spare flop_0] findITerm CLK]]
  set best 1e18
  foreach {name polarities} $matches {
    set net [$block findNet $name]
    set cost [distance $middle [place_of [driver_of $net]]]
    if {$cost < $best} {
      set best $cost
      set chosen [list $net [lindex $polarities 0]]
    }
  }
  return $chosen
}
lassign [nearest_match $strobe_matches] strobe_net strobe_inverted
lassign [nearest_match $address_matches] address_net address_inverted

# CHANGES
# The routes are kept open from here, so that the global router follows each
# new connection. dont_touch is lifted from the cells and nets changed and set
# again afterwards.
global_route -start_incremental

set touched [dict create]
set kept [dict create]
proc reconnect {iterm net} {
  global touched kept
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      dict set kept $object 1
      $object setDoNotTouch 0
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# Revision bit: its net moves to the other tie of its pair.
set bit_net [$block findNet $revision_path.bit$revision_bit]
set spare_net [$block findNet $revision_path.bit${revision_bit}_spare]
set ties {}
foreach side {high low} pin {H L} {
  set tie [$block findInst $revision_path.u_bit${revision_bit}_$side]
  lappend ties [$tie findITerm $pin]
}
lassign $ties high_pin low_pin
if {[$low_pin getNet] eq $bit_net} {
  set new_value 1
  reconnect $low_pin $spare_net
  reconnect $high_pin $bit_net
} else {
  set new_value 0
  reconnect $high_pin $spare_net
  reconnect $low_pin $bit_net
}
utl::info ECO 50 "Revision bit $revision_bit: [$bit_net getName] now on [[[driver_of $bit_net] getInst] getName],\
  value $new_value."

# The flop takes IRQ_ENABLE bit 0 from its register's inverted output, so that
# its own inverted output gives the bit's value one pclk cycle later. SE and SI
# stay on the low tie.
set flop [spare flop_0]
reconnect [$flop findITerm D] $register_q
set flop_q [new_net ${cluster}_flop_0_value]
[$flop findITerm QN] connect $flop_q

# The strobe and address bit, inverted where needed, into NOR2 give the
# select of a read at 0x004.
set inverters {inv_1 inv_2}
set select_inputs {}
foreach net [list $strobe_net $address_net] inverted [list $strobe_inverted $address_inverted] \
  name {own_read_bar address_2_bar} {
  if {$inverted} {
    lappend select_inputs $net
  } else {
    set inverter [spare [lindex $inverters 0]]
    set inverters [lrange $inverters 1 end]
    reconnect [$inverter findITerm A] $net
    set inverted_net [new_net ${cluster}_$name]
    [$inverter findITerm Y] connect $inverted_net
    lappend select_inputs $inverted_net
  }
}
set nor [spare nor2_0]
reconnect [$nor findITerm A] [lindex $select_inputs 0]
reconnect [$nor findITerm B] [lindex $select_inputs 1]
set select [new_net ${cluster}_read_select]
[$nor findITerm Y] connect $select

# Bit 8 = old bit 8 | (select & flop). AOI22 A2 stays on the high tie.
set aoi [spare aoi22_0]
reconnect [$aoi findITerm A1] $read_data
reconnect [$aoi findITerm B1] $select
reconnect [$aoi findITerm B2] $flop_q
set read_bar [new_net ${cluster}_read_data_bar]
[$aoi findITerm Y] connect $read_bar
set inverter [spare inv_0]
reconnect [$inverter findITerm A] $read_bar
set new_read [new_net ${cluster}_read_data]
[$inverter findITerm Y] connect $new_read
reconnect $port_input $new_read

dict for {object value} $kept {
  $object setDoNotTouch 1
}

# ROUTES OF THE TOUCHED NETS
proc wire_summary {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list 0 {}]
  }
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [list [$wire getLength] [lsort -unique $layers]]
}

set before [dict create]
dict for {name net} $touched {
  dict set before $name [wire_summary $net]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error ECO 51 "Detailed routing left $violations violations."
}

# CHANGES LISTED
set listing [open $::env(TRIAL_CHANGES) w]
puts $listing "net\tpins\tbefore_um\tafter_um\tlayers_before\tlayers_after"
set total_before 0
set total_after 0
dict for {name net} $touched {
  lassign [dict get $before $name] length_before layers_before
  lassign [wire_summary $net] length_after layers_after
  incr total_before $length_before
  incr total_after $length_after
  puts $listing [join [list $name [llength [$net getITerms]] [format %.2f [expr {$length_before / double($dbu)}]] \
    [format %.2f [expr {$length_after / double($dbu)}]] [join $layers_before ,] [join $layers_after ,]] "\t"]
}
close $listing
utl::info ECO 52 "[dict size $touched] nets routed again, wire length [format %.1f [expr {$total_before / double($dbu)}]]\
  um before and [format %.1f [expr {$total_after / double($dbu)}]] um after."

write_db $::env(TRIAL_DB)
