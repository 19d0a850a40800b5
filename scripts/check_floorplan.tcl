# TARGETS
# From the specification's Floorplan, Power and Scan sections. The check exits
# 1 on any finding and 2 if it cannot run.
set target_utilization 0.53
set utilization_tolerance 0.01
set target_aspect 1.5
set aspect_tolerance 0.02
set target_keepout 5.0
set target_min_layer M2
set target_max_layer M7
set supply_layers {M1 M2 M5 M6 M8 M9}
set bank_channel 40.0
set chain_targets {clk_pix 14 clk_bond 1 pclk 1}
set max_enable_loads 100             ;# SE pins on one net of the test_se tree
set macro_counts {fakeregfile_64x64 4 fakeram7_2048x39 2 fakeram7_256x256 8}

# Findings of one kind print five times, then only count.
set failures 0
set kinds [dict create]
proc fail {message {kind ""}} {
  global failures kinds
  incr failures
  if {$kind ne ""} {
    dict incr kinds $kind
  }
  if {$kind eq "" || [dict get $kinds $kind] <= 5} {
    puts "FAIL: $message"
  }
}

proc read_settings {file} {
  set settings [dict create]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\w+):?\s+(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $channel
  return $settings
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

if {[catch {

set settings [read_settings $::env(CHECK_SETTINGS)]
foreach lib [dict get $settings SLOW_LIB_FILES] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]

# SELF-TEST
# CHECK_SELF_TEST=free_running moves one scan flop of the register block onto
# the pixel clock controller's free-running branch, which the clock check must
# find.
if {[info exists ::env(CHECK_SELF_TEST)]} {
  set victim ""
  foreach inst [$block getInsts] {
    if {[string match "u_pixel_registers.*" [$inst getName]] && [string match "SDF*" [[$inst getMaster] getName]]} {
      set victim $inst
      break
    }
  }
  set free_running [[[$block findInst u_clock_controller_pix.u_fast_gate.u_cell] findITerm CLK] getNet]
  [$victim findITerm CLK] disconnect
  [$victim findITerm CLK] connect $free_running
  puts "self-test: [plain_name $victim] clocked from [$free_running getName]"
}
set core [$block getCoreArea]
set die [$block getDieArea]

# FLOW SETTINGS
# CHECK_OUTLINE ("die X0 Y0 X1 Y1 core X0 Y0 X1 Y1", in um) holds a given die
# and core in place of the starting utilization.
set outline {}
if {[info exists ::env(CHECK_OUTLINE)]} {
  set outline [string trim $::env(CHECK_OUTLINE)]
}
set utilization_setting {}
if {[dict exists $settings CORE_UTILIZATION]} {
  set utilization_setting [dict get $settings CORE_UTILIZATION]
}
if {$outline ne ""} {
  if {$utilization_setting ne ""} {
    fail "CORE_UTILIZATION is $utilization_setting, but the outline is given"
  }
} elseif {$utilization_setting != $target_utilization * 100} {
  fail "CORE_UTILIZATION is $utilization_setting, not [expr {$target_utilization * 100}]"
}
if {abs(1.0 / [dict get $settings CORE_ASPECT_RATIO] - $target_aspect) > $aspect_tolerance} {
  fail "CORE_ASPECT_RATIO [dict get $settings CORE_ASPECT_RATIO] is not 2:3"
}
if {[dict get $settings MACRO_KEEPOUT] != $target_keepout} {
  fail "MACRO_KEEPOUT is [dict get $settings MACRO_KEEPOUT] um, not $target_keepout"
}
if {[dict get $settings MIN_ROUTING_LAYER] ne $target_min_layer
    || [dict get $settings MAX_ROUTING_LAYER] ne $target_max_layer} {
  fail "signal layers are [dict get $settings MIN_ROUTING_LAYER] to\
    [dict get $settings MAX_ROUTING_LAYER], not $target_min_layer to $target_max_layer"
}
set chains_setting {}
foreach {clock count} $chain_targets {
  lappend chains_setting $clock $count
}
if {[dict get $settings SCAN_CHAINS] ne $chains_setting} {
  fail "SCAN_CHAINS is '[dict get $settings SCAN_CHAINS]', not '$chains_setting'"
}

# OUTLINE AND UTILIZATION
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  fail "core is [format %.1f $core_width] x [format %.1f $core_height] um, not 3:2 with the long edges north and south"
}
set synth_figures [read_settings $::env(CHECK_SYNTH_FIGURES)]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core_area [expr {$core_width * $core_height}]
set start_utilization [expr {([dict get $synth_figures cell_area_um2] + $macro_area) / $core_area}]
if {$outline ne ""} {
  foreach {name x0 y0 x1 y1} $outline {
    set box [expr {$name eq "die" ? $die : $core}]
    set found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    foreach value $found target [list $x0 $y0 $x1 $y1] {
      if {abs($value - $target) > 0.0005} {
        fail "$name is {[join [lmap value $found {format %.3f $value}]]} um, not {$x0 $y0 $x1 $y1}"
        break
      }
    }
  }
} elseif {abs($start_utilization - $target_utilization) > $utilization_tolerance} {
  fail "starting utilization from synthesis is [format %.3f $start_utilization], not $target_utilization"
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts [format "core %.1f x %.1f um, starting utilization %.3f, placed %.3f" \
  $core_width $core_height $start_utilization [expr {($cell_area + $macro_area) / $core_area}]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict incr found [[$inst getMaster] getName]
  }
}
foreach {master count} $macro_counts {
  if {![dict exists $found $master] || [dict get $found $master] != $count} {
    fail "expected $count of $master"
  }
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "[plain_name $inst] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[plain_name $inst] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "[plain_name $inst] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[plain_name $inst] overlaps [plain_name $other]"
    }
  }
}

# Side on which a macro's pins lie once placed
proc pin_side {inst} {
  set box [$inst getBBox]
  set pin [[lindex [$inst getITerms] 0] getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [$iterm getBBox]
      break
    }
  }
  return [expr {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax]) ? "west" : "east"}]
}

proc indices {inst} {
  set indices {}
  foreach level [split [plain_name $inst] .] {
    foreach {match index} [regexp -all -inline {(?:_|\[)(\d+)(?=_|\]|$)} $level] {
      lappend indices $index
    }
  }
  return $indices
}

set banks {}
set tables {}
set fifo_macros {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { lappend banks $inst }
    fakeram7_2048x39 { lappend tables $inst }
    fakeregfile_64x64 { lappend fifo_macros $inst }
  }
}

# Tables face each other, the west one MY
foreach inst $tables {
  set table [lindex [indices $inst] end]
  set expected [expr {$table == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    fail "table $table is [$inst getOrient], not $expected"
  }
}
if {[llength $tables] == 2} {
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tables] west east
  if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
    fail "the defect tables do not face each other"
  }
}
foreach inst $fifo_macros {
  if {[$inst getOrient] ne "R0"} {
    fail "FIFO macro [plain_name $inst] is [$inst getOrient], not R0"
  }
  foreach other $fifo_macros {
    set gap [expr {[[$inst getBBox] xMin] - [[$other getBBox] xMax]}]
    if {$other ne $inst && $gap >= 0 && [microns $gap] < 2 * $target_keepout} {
      fail "the pin edge of [plain_name $inst] has [format %.1f [microns $gap]] um of channel"
    }
  }
}

# Quads: A holds cx 0 and 2, B cx 1 and 3; buffer 0 above buffer 1; all pins
# face the quad's channel.
set bank_at [dict create]
foreach inst $banks {
  lassign [lrange [indices $inst] end-1 end] buffer column
  dict set bank_at $buffer $column $inst
}
foreach {quad low high} {A 0 2 B 1 3} {
  if {[catch {
    set upper_west [dict get $bank_at 0 $low]
    set lower_west [dict get $bank_at 1 $low]
    set upper_east [dict get $bank_at 0 $high]
    set lower_east [dict get $bank_at 1 $high]
  }]} {
    fail "quad $quad lacks a bank"
    continue
  }
  foreach {inst expected} [list $upper_west MY $lower_west R180 $upper_east R0 $lower_east MX] {
    if {[$inst getOrient] ne $expected} {
      fail "[plain_name $inst] in quad $quad is [$inst getOrient], not $expected"
    }
  }
  set channel [microns [expr {[[$upper_east getBBox] xMin] - [[$upper_west getBBox] xMax]}]]
  if {abs($channel - $bank_channel) > 1.0} {
    fail "quad $quad channel is [format %.1f $channel] um between bank edges, not $bank_channel"
  }
  if {[pin_side $upper_west] ne "east" || [pin_side $lower_west] ne "east"
      || [pin_side $upper_east] ne "west" || [pin_side $lower_east] ne "west"} {
    fail "quad $quad pins do not all face its channel"
  }
  if {[[$upper_west getBBox] yMin] <= [[$lower_west getBBox] yMin]} {
    fail "quad $quad has buffer 0 below buffer 1"
  }
  # Read pins meet in the middle: rd_out lies nearer the other bank than clk.
  foreach {inst toward} [list $upper_west down $lower_west up $upper_east down $lower_east up] {
    set read_y [[[$inst findITerm {rd_out[0]}] getBBox] yMin]
    set clock_y [[[$inst findITerm clk] getBBox] yMin]
    if {($toward eq "down") != ($read_y < $clock_y)} {
      fail "[plain_name $inst] has its read pins away from the quad's middle"
    }
  }
}
set quad_a_x [[[dict get $bank_at 0 0] getBBox] xMin]
set quad_b_x [[[dict get $bank_at 0 1] getBBox] xMin]
if {$quad_a_x >= $quad_b_x} {
  fail "quad A does not lie west of quad B"
}

# KEEP-OUTS
# No cell but the taps that end the rows lies within the keep-out of a macro.
set reach [expr {int($target_keepout * [$block getDbUnitsPerMicron]) - 1}]
set halos {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend halos [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] [plain_name $macro]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach halo $halos {
    lassign $halo hx0 hy0 hx1 hy1 macro_name
    if {$x1 > $hx0 && $x0 < $hx1 && $y1 > $hy0 && $y0 < $hy1} {
      fail "[plain_name $inst] lies within the keep-out of $macro_name" keepout
    }
  }
}

# PINS
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set sides [dict create]
foreach pin [concat clk_bond bond_valid [bus bond_code 192] [bus bond_parity 16] \
    bond_row_start bond_frame_start] {
  dict set sides $pin north
}
foreach pin [concat raster_valid [bus raster_data 192] raster_frame_start \
    raster_line_start raster_line_end raster_ready] {
  dict set sides $pin south
}
foreach pin [concat clk_pix scan_clk pclk rst_pix_n rst_bond_n rst_apb_n apb_psel \
    apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32] \
    apb_pready apb_pslverr apb_irq test_mode test_se test_occ_pix test_occ_bond \
    [bus test_si 16] [bus test_so 16]] {
  dict set sides $pin west
}
set position [dict create]
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $sides $name]} {
    fail "port $name has no side in the plan" pins
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "port $name is not placed" pins
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch [dict get $sides $name] {
    north { set ok [expr {[$box yMax] == [$die yMax] && $layer eq "M5"}]; set along $x }
    south { set ok [expr {[$box yMin] == [$die yMin] && $layer eq "M5"}]; set along $x }
    west { set ok [expr {[$box xMin] == [$die xMin] && $layer eq "M4"}]; set along $y }
  }
  if {!$ok} {
    fail "port $name is not on the [dict get $sides $name] edge on its layer ($layer)" pins
  }
  dict set position $name $along
}
foreach {bus width} {bond_code 192 bond_parity 16 raster_data 192 apb_paddr 12 apb_pwdata 32
    apb_prdata 32 test_si 16 test_so 16} {
  set places {}
  foreach bit [bus $bus $width] {
    if {[dict exists $position $bit]} {
      lappend places [dict get $position $bit]
    }
  }
  if {$places ne [lsort -integer -increasing $places] && $places ne [lsort -integer -decreasing $places]} {
    fail "$bus is not in bit order along its edge"
  }
}

# ROUTING LAYERS
set top_level [[[[ord::get_db] getTech] findLayer $target_max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port [plain_name $bterm] has a shape above $target_max_layer"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $layers $layer]} {
      fail "$net_name has no grid on $layer"
    }
  }
  if {[dict exists $layers $target_max_layer]} {
    fail "$net_name has straps on $target_max_layer, which is for signals"
  }
}

# SUPPLIES
# Every cell and macro has both supply pins on the grid, and each grid is whole.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        fail "[plain_name $inst]/[[$iterm getMTerm] getName] is not on a supply net" supply
      }
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "the $net_name grid is not whole: $message"
  }
}

# SCAN CHAINS
# Chains are traced in the netlist from each scan input to its output,
# through any buffers that repair put in, independent of the stitch's report.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# The flop or port behind a net, past buffers and inverters, with the count of
# inverters passed
proc source_of {net} {
  set inverters 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $inverters]
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [list [plain_name $driver] $inverters]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "BUF*" $master] || [string match "INV*" $master]} {
      if {[string match "INV*" $master]} {
        incr inverters
      }
      set next "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      set net $next
      continue
    }
    return [list $inst $inverters]
  }
  return [list "" $inverters]
}

set unscanned_paths {}
set kept_file [open $::env(CHECK_MODULE_PATHS)]
foreach line [lrange [split [read $kept_file] "\n"] 1 end] {
  lassign [split $line "\t"] module path
  if {$module in [dict get $settings SCAN_UNSCANNED_MODULES]} {
    lappend unscanned_paths $path
  }
}
close $kept_file

set domain [dict create]
foreach {clock count} $chain_targets {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    dict set domain [sta::sta_to_db_inst $cell] $clock
  }
}

# Each scan flop's clock must come from its domain's gated root: the join of
# a clock controller, or the pclk select. A flop on a controller's
# free-running branch would shift on the fast clock in test mode.
set clock_roots [dict create]
set root_file [open $::env(CHECK_MODULE_PATHS)]
foreach line [lrange [split [read $root_file] "\n"] 1 end] {
  lassign [split $line "\t"] module path
  if {$module eq "clock_controller"} {
    dict set clock_roots "$path.u_join" 1
  } elseif {$module eq "test_clock_select"} {
    dict set clock_roots "$path.u_select" 1
  }
}
close $root_file
if {[dict size $clock_roots] == 0} {
  fail "no clock controller or pclk select is listed among the module paths"
}

# Spare flops, by their top-level names (the RTL's u_raster_output.spare_data
# registers do not match), keep the clock check but have SE and SI tied and
# must lie in no chain. SPARE_CELLS requires them.
set spare_flops {}
set scan_flops {}
set enable_loads [dict create]
set next_of [dict create]
set first_of [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "DFF*" $master]} {
    set unscanned 0
    foreach path $unscanned_paths {
      if {[string first "$path." [plain_name $inst]] == 0} {
        set unscanned 1
      }
    }
    if {!$unscanned} {
      fail "flop [plain_name $inst] ($master) is not scanned" unscanned
    }
  }
  if {![string match "SDF*" $master]} {
    continue
  }
  set spare [string match "spare_*" [$inst getName]]
  if {$spare} {
    lappend spare_flops $inst
  } else {
    lappend scan_flops $inst
  }
  set clock_source [lindex [source_of [[$inst findITerm CLK] getNet]] 0]

  # With CLOCK_GATES (release 1.3), a flop may sit behind one of the RTL's
  # clock gates, whose own clock must then come from the root.
  if {[info exists ::env(CLOCK_GATES)] && $clock_source ne "" && ![string match "*dbBTerm*" $clock_source]
      && [string match "ICG*" [[$clock_source getMaster] getName]]
      && ![dict exists $clock_roots [plain_name $clock_source]]} {
    set clock_source [lindex [source_of [[$clock_source findITerm CLK] getNet]] 0]
  }
  if {$clock_source eq ""} {
    set clock_name "nothing"
  } elseif {[catch {plain_name $clock_source} clock_name]} {
    set clock_name "port $clock_source"
  }
  if {![dict exists $clock_roots $clock_name]} {
    fail "clock of [plain_name $inst] comes from $clock_name, not from a gated root" clock_source
  }
  set enable_net [[$inst findITerm SE] getNet]
  if {!$spare} {
    if {$enable_net ne "NULL"} {
      dict incr enable_loads [$enable_net getName]
    }
    set enable [source_of $enable_net]
    if {[lindex $enable 0] ne "test_se" || [lindex $enable 1] % 2 != 0} {
      fail "SE of [plain_name $inst] is not driven by test_se" enable
    }
  }
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq "NULL"} {
    fail "SI of [plain_name $inst] is open" scan_input
    continue
  }
  set source [lindex [source_of $si_net] 0]

  # A spare's tied scan input is passed over. Any other is traced, so that a
  # spare stitched into a chain is found.
  if {$spare && [string match "*dbInst*" $source] && [string match "TIE*" [[$source getMaster] getName]]} {
    continue
  }
  if {$source eq ""} {
    fail "SI of [plain_name $inst] has no driver" scan_input
  } elseif {[string match "test_si*" $source]} {
    dict set first_of $source $inst
  } elseif {[string match "*dbInst*" $source]} {
    if {[dict exists $next_of $source]} {
      fail "[plain_name $source] feeds two scan inputs" scan_input
    }
    dict set next_of $source $inst
  } else {
    fail "SI of [plain_name $inst] comes from $source" scan_input
  }
}

set chain 0
set in_chain [dict create]
foreach {clock count} $chain_targets {
  set lengths {}
  for {set part 0} {$part < $count} {incr part} {
    set port "test_si\[$chain\]"
    if {![dict exists $first_of $port]} {
      fail "chain $chain has no flop behind $port"
      incr chain
      continue
    }
    set inst [dict get $first_of $port]
    set length 0
    set last ""
    while {$inst ne "" && ![dict exists $in_chain $inst]} {
      dict set in_chain $inst $chain
      incr length
      if {![dict exists $domain $inst] || [dict get $domain $inst] ne $clock} {
        fail "chain $chain ($clock) holds [plain_name $inst], which is not clocked by $clock" domain
      }
      set last $inst
      set inst [expr {[dict exists $next_of $inst] ? [dict get $next_of $inst] : ""}]
    }
    # The chain's end reaches its port through an AND with test_se.
    set out [[$block findBTerm "test_so\[$chain\]"] getNet]
    set end ""
    if {$out ne "NULL"} {
      set end [lindex [source_of $out] 0]
    }
    if {$end ne "" && ![catch {$end getMaster} end_master] && [string match "AND2*" [$end_master getName]]} {
      if {[lindex [source_of [[$end findITerm B] getNet]] 0] ne "test_se"} {
        fail "the output gate of chain $chain is not enabled by test_se"
      }
      set end [lindex [source_of [[$end findITerm A] getNet]] 0]
    }
    if {$out eq "NULL" || $end ne $last} {
      fail "chain $chain does not end on test_so\[$chain\]"
    }
    lappend lengths $length
    puts "chain $chain on $clock: $length flops"
    incr chain
  }
  if {[llength $lengths] > 0
      && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chains on $clock are not balanced: $lengths"
  }
}
dict for {net loads} $enable_loads {
  if {$loads > $max_enable_loads} {
    fail "$net drives $loads SE pins; scan enable has no buffer tree there" enable
  }
}
foreach inst $scan_flops {
  if {![dict exists $in_chain $inst]} {
    fail "scan flop [plain_name $inst] is in no chain" chainless
  }
}
if {[llength $spare_flops] || [info exists ::env(SPARE_CELLS)]} {
  set chained [lmap inst $spare_flops {expr {[dict exists $in_chain $inst] ? $inst : [continue]}}]
  puts "spare flops: [llength $spare_flops], [llength $chained] of them in a chain"
  if {![llength $spare_flops]} {
    fail "no spare flop (spare_*) in the layout"
  }
  foreach inst $chained {
    fail "spare flop [plain_name $inst] is in chain [dict get $in_chain $inst]" spare_chained
  }
}

} message]} {
  puts "FAIL: the check could not run: $message"
  exit 2
}

if {$failures > 0} {
  dict for {kind count} $kinds {
    if {$count > 5} {
      puts "FAIL: [expr {$count - 5}] more of the kind '$kind'"
    }
  }
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: all targets met"
