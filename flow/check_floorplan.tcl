source [file dirname [info script]]/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
set checked 0

proc expect {condition message} {
  global faults checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend faults $message
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# TARGETS
# The specification's figures, held here apart from the flow's settings.
set utilisation_target 47.0
set utilisation_tolerance 3.0   ;# points; buffers at ports, repairs and scan come after the floorplan
set aspect_target 2.0
set aspect_tolerance 0.005
set halo_least 2.0
set grid_tolerance 0.06         ;# one site
set top_signal_layer M7
set chain_clocks {clk 15 apb_clk 1}
set side_of_port {
  rx_* left ack_in_* left fwd_* right ack_out_* right axi_* bottom cpl_* bottom
  apb_* top clk top rst_n top scan_* top
}
set layers_of_side {left {M4 M6} right {M4 M6} bottom {M5 M7} top {M5 M7}}
set clock_corner_distance 10.0
set tap_reach 30.0

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
expect {abs($core_width / $core_height - $aspect_target) <= $aspect_tolerance} \
  [format "core is %.3f x %.3f um, not 2:1" $core_width $core_height]
expect {abs(double([$die dx]) / [$die dy] - $aspect_target) <= $aspect_tolerance} \
  [format "die is %.3f x %.3f um, not 2:1" [um [$die dx]] [um [$die dy]]]

set macros {}
set cell_area 0.0
set macro_area 0.0
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } elseif {![string match CORE_SPACER [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
expect {abs($utilisation - $utilisation_target) <= $utilisation_tolerance} \
  [format "utilisation %.2f%% is not within %.1f points of %.1f%%" $utilisation $utilisation_tolerance $utilisation_target]

# MACROS
# Line buffer macros stand in two columns per unit: the west column mirrored,
# pins east, and the east column unmirrored, pins west. Stacked macros stand
# the flow's stack gap apart.
expect {$macro_halo >= $halo_least} "the flow's macro halo is $macro_halo um, under $halo_least um"
expect {[llength $macros] == 10} "found [llength $macros] macros, not 10"
foreach unit {u_pbuf u_fbuf} {
  set columns {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeram7_64x256" && [string match $unit.* [$macro getName]]} {
      dict lappend columns [[$macro getBBox] xMin] $macro
    }
  }
  set xs [lsort -integer [dict keys $columns]]
  expect {[llength $xs] == 2} "$unit macros stand in [llength $xs] columns, not 2"
  if {[llength $xs] != 2} continue
  lassign $xs west east
  foreach x $xs orientation {MY R0} {
    set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $x]]
    expect {[llength $stack] == 2} "$unit has [llength $stack] macros in a column"
    foreach macro $stack {
      expect {[$macro getOrient] eq $orientation} "[$macro getName] is [$macro getOrient], not $orientation"
    }
    if {[llength $stack] == 2} {
      set stack_gap [um [expr {[[[lindex $stack 1] getBBox] yMin] - [[[lindex $stack 0] getBBox] yMax]}]]
      expect {abs($stack_gap - $macro_stack_gap) <= $grid_tolerance} [format "$unit macros at x %.3f um stand %.3f um apart" [um $x] $stack_gap]
    }
    expect {[um [[[lindex $stack 0] getBBox] yMin]] - [um [$core yMin]] >= $host_strip - $grid_tolerance} \
      "$unit macros leave less than the $host_strip um host strip"
  }
  set channel [um [expr {$east - [[[lindex [dict get $columns $west] 0] getBBox] xMax]}]]
  expect {abs($channel - $buffer_channel) <= $grid_tolerance} [format "$unit channel is %.3f um" $channel]
  if {$unit eq "u_fbuf"} {
    set east_edge [[[lindex [dict get $columns $east] 0] getBBox] xMax]
    set strip [um [expr {[$core xMax] - $east_edge}]]
    expect {abs($strip - $east_strip) <= $grid_tolerance} [format "forwarding block ends %.3f um short of the east edge" $strip]
  }
}

set records {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeram_256x64"} {
    lappend records $macro
  }
}
set records [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $records]
expect {[llength $records] == 2} "found [llength $records] record macros"
if {[llength $records] == 2} {
  expect {[[lindex $records 0] getOrient] eq "MY" && [[lindex $records 1] getOrient] eq "R0"} "record macros do not face each other"
}

# Halo: no standard cell within it, and no macro outside the core.
set halos {}
foreach macro $macros {
  set box [$macro getBBox]
  expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "[$macro getName] lies outside the core"
  expect {[$macro getPlacementStatus] in {FIRM LOCKED COVER}} "[$macro getName] is not fixed"
  set margin [expr {round($halo_least * $dbu)}]
  lappend halos [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [$macro getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        lappend faults "[$inst getName] lies within the halo of $name"
      }
    }
  }
}
incr checked
if {$intruders > 5} {
  lappend faults "[expr {$intruders - 5}] more cells lie within macro halos"
}

# PINS
set corner_x [$die xMin]
set corner_y [$die yMax]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {pattern port_side} $side_of_port {
    if {[string match $pattern $name]} {
      set side $port_side
      break
    }
  }
  expect {$side ne ""} "port $name has no side in the specification"
  set pins [$bterm getBPins]
  expect {[llength $pins] > 0} "port $name has no pin"
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set at [dict create \
        left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
        bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]]
      expect {$side eq "" || [dict get $at $side]} "port $name is not on the $side edge"
      expect {$side eq "" || $layer in [dict get $layers_of_side $side]} "port $name is on $layer"
      if {$name eq "clk"} {
        set distance [um [expr {hypot([$box xMin] - $corner_x, [$box yMax] - $corner_y)}]]
        expect {$distance <= $clock_corner_distance} [format "clk lies %.1f um from the northwest corner" $distance]
      }
    }
  }
}

# ROUTING LAYERS
proc layer_number {name} {
  return [string range $name 1 end]
}
expect {[layer_number $signal_layer_top] <= [layer_number $top_signal_layer] && [layer_number $signal_layer_bottom] >= 1} \
  "the flow routes signals on $signal_layer_bottom to $signal_layer_top"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {[$layer getType] eq "ROUTING" && [layer_number [$layer getName]] > [layer_number $top_signal_layer]} {
      incr high_wires
    }
  }
}
expect {$high_wires == 0} "$high_wires signal wire shapes lie above $top_signal_layer"

# TAPS
# Every standard cell lies within reach of a tap in its own row.
set taps_by_row [dict create]
foreach tap $taps {
  dict lappend taps_by_row [[$tap getBBox] yMin] [expr {([[$tap getBBox] xMin] + [[$tap getBBox] xMax]) / 2}]
}
dict for {y xs} $taps_by_row {
  dict set taps_by_row $y [lsort -integer $xs]
}
set reach [expr {round($tap_reach * $dbu)}]
set untapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set near 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    set xs [dict get $taps_by_row [$box yMin]]
    set index [lsearch -integer -sorted -bisect $xs $centre]
    foreach candidate [list [lindex $xs $index] [lindex $xs [expr {$index + 1}]]] {
      if {$candidate ne "" && abs($candidate - $centre) <= $reach} {
        set near 1
      }
    }
  }
  if {!$near} {
    incr untapped
  }
}
expect {$untapped == 0} "$untapped cells lie over $tap_reach um from a tap in their row"

# SCAN CHAINS
# Each chain is traced back from its scan output, through buffers, one flop
# at a time by the scan input, to its scan input port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Walks back through buffers and inverters to a port name or a flop.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set input [single_input $inst]
    if {$input eq "NULL"} {
      if {[$inst findITerm GCLK] ne "NULL"} {
        set input [$inst findITerm CLK]
      } else {
        return [list cell $inst]
      }
    }
    set net [$input getNet]
  }
  return {none {}}
}

proc clock_of {inst} {
  lassign [source_of [[$inst findITerm CLK] getNet]] kind name
  return [expr {$kind eq "port" ? $name : ""}]
}

set chained {}
set per_clock {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  incr chain_count
  set flops {}
  set clocks {}
  lassign [source_of [$bterm getNet]] kind item
  while {$kind eq "flop"} {
    if {[dict exists $chained $item]} {
      lappend faults "chain $index runs into [$item getName] twice"
      break
    }
    dict set chained $item $index
    lappend flops $item
    dict set clocks [clock_of $item] 1
    lassign [source_of [[$item findITerm SI] getNet]] kind item
  }
  expect {$kind eq "port" && $item eq "scan_in\[$index\]"} "chain $index does not start at scan_in\[$index\]"
  expect {[llength $flops] > 0} "chain $index holds no flop"
  expect {[dict size $clocks] == 1} "chain $index mixes clocks [dict keys $clocks]"
  if {[llength $flops] && [dict size $clocks] == 1} {
    dict incr per_clock [lindex [dict keys $clocks] 0]
    set last [lindex $flops 0]
    set first_stage [string match $sync_first_pattern [$last getName]]
    lassign [source_of [[$last findITerm D] getNet]] kind item
    if {$kind eq "flop" && [clock_of $item] ne [clock_of $last]} {
      set first_stage 1
    }
    expect {!$first_stage} "chain $index ends on the synchroniser stage [$last getName]"
  }
}
expect {$chain_count == 16} "found $chain_count scan outputs, not 16"
dict for {clock count} $chain_clocks {
  set found [expr {[dict exists $per_clock $clock] ? [dict get $per_clock $clock] : 0}]
  expect {$found == $count} "$found chains on $clock, not $count"
}
set loose 0
set reset_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && ![dict exists $chained $inst]} {
    incr loose
  }
  if {[string match $reset_sync_pattern [$inst getName]]} {
    incr reset_flops
    expect {![string match SDF* $master]} "reset synchroniser flop [$inst getName] is a scan flop"
  }
}
expect {$loose == 0} "$loose scan flops are in no chain"
expect {$reset_flops == $reset_sync_flops} "found $reset_flops reset synchroniser flops, not $reset_sync_flops"

# VERDICT
puts [format "utilisation %.2f%%, core %.3f x %.3f um, %d macros, %d chains %s" \
  $utilisation $core_width $core_height [llength $macros] $chain_count $per_clock]
if {[llength $faults]} {
  puts [join $faults \n]
  puts "floorplan check: [llength $faults] of $checked checks failed"
  exit 1
}
puts "floorplan check: $checked checks passed"
