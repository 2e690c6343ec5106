source [file dirname [info script]]/common.tcl

read_netlist
bar_cells
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Flops are counted at the size of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_.*)$} [$master getName] -> edge size suffix]} {
    set twin [$db findMaster SDF$edge${size}_$suffix]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

foreach library [$db getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# The core is sized for the routed area, which the clock tree, repair and port buffers make larger
# than the synthesized one. The die goal caps it, and the margins keep the die at the core's shape.
set routed_area [expr {$cell_area * $routed_growth + $macro_area}]
set core_area [expr {$routed_area / $target_utilisation}]
set rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set rows_max [expr {int((sqrt($die_area_max / $aspect_ratio) - 2 * $core_margin_y) / $row_height)}]
set rows [expr {min($rows, $rows_max)}]
set sites [expr {round($aspect_ratio * $rows * $row_height / $site_width)}]
while {($sites * $site_width + 2 * $core_margin_x) * ($rows * $row_height + 2 * $core_margin_y) > $die_area_max} {
  incr sites -1
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "cells %.1f um2, macros %.1f um2, expected routed %.1f um2" $cell_area $macro_area $routed_area]
puts [format "core %.3f x %.3f um, die %.1f um2, utilisation %.2f%% synthesized, %.2f%% expected routed" \
  $core_width $core_height [expr {$die_width * $die_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * $routed_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
proc macros_of {master pattern} {
  set found {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# The two macros of a column stand a gap apart: abutted, the upper macro's
# lowest rd_out pin lies 0.048 um from the lower macro's M4 obstruction, and
# the router cannot leave it without a spacing fault.
proc place_column {names x y orientation} {
  global macro_stack_gap
  foreach name $names {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set y [expr {$y + double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron] + $macro_stack_gap}]
  }
}

set line_width [expr {double([[$db findMaster fakeram7_64x256] getWidth]) / $dbu}]
set record_width [expr {double([[$db findMaster fakeram_256x64] getWidth]) / $dbu}]
set block_width [expr {2 * $line_width + $buffer_channel}]

set core_left $core_margin_x
set core_right [expr {$core_margin_x + $core_width}]
set macro_bottom [expr {ceil(($core_margin_y + $host_strip) / $macro_grid_y) * $macro_grid_y}]

set placement_left [snap [expr {$core_left + $placement_block_west * $core_width}] $site_width]
set forwarding_left [snap [expr {$core_right - $east_strip - $block_width}] $site_width]
set gap_left [expr {$placement_left + $block_width}]
set record_left [snap [expr {($gap_left + $forwarding_left - 2 * $record_width - $record_channel) / 2}] $site_width]

# Each line buffer is a 2 x 2 block with its pins facing the channel.
# Sorted by name, the first two macros form the west column, bottom one first.
foreach {unit left} [list u_pbuf $placement_left u_fbuf $forwarding_left] {
  set names [macros_of fakeram7_64x256 $unit.*]
  if {[llength $names] != 4} {
    error "$unit has [llength $names] buffer macros, not 4"
  }
  set right [expr {$left + $line_width + $buffer_channel}]
  place_column [lreverse [lrange $names 0 1]] $left $macro_bottom MY
  place_column [lreverse [lrange $names 2 3]] $right $macro_bottom R0
}

set names [macros_of fakeram_256x64 *]
if {[llength $names] != 2} {
  error "found [llength $names] record macros, not 2"
}
place_macro -macro_name [lindex $names 0] -location [list $record_left $macro_bottom] -orientation MY
place_macro -macro_name [lindex $names 1] \
  -location [list [expr {$record_left + $record_width + $record_channel}] $macro_bottom] -orientation R0

check_macros

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows beside a macro can come out of tapcell with no tap. Each row piece
# without one gets a tap every tap distance along it, starting at its middle.
set tap [$db findMaster $tap_master]
set step [expr {round($tap_distance * $dbu)}]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    set xs [dict get $taps_by_row [$box yMin]]
  }
  set tapped 0
  foreach x $xs {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set tapped 1
      break
    }
  }
  if {$tapped} continue
  set count [expr {int(ceil(double([$box dx]) / $step))}]
  set pitch [expr {[$box dx] / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {[$box xMin] + $pitch * $i + $pitch / 2}]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / [$row getSpacing] * [$row getSpacing]}]
    set x [expr {min($x, [$box xMax] - [$tap getWidth])}]
    set inst [odb::dbInst_create $block $tap tap_row_[incr added]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
  }
}
puts "taps added to rows that had none: $added"

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

place_pin -pin_name clk -layer [lindex $vertical_pin_layers 0] \
  -location [list [expr {$core_margin_x + $clock_pin_offset}] $die_height] -force_to_die_boundary

set_io_pin_constraint -pin_names [port_names {axi_w*}] \
  -region bottom:[expr {$placement_left}]-[expr {$placement_left + $block_width}]
set_io_pin_constraint -pin_names [port_names {cpl_*}] \
  -region bottom:[expr {$record_left - 10}]-[expr {$record_left + 2 * $record_width + $record_channel + 10}]
foreach {side patterns} $pin_sides {
  set names [port_names $patterns]
  set names [lsearch -all -inline -not -exact $names clk]
  foreach name [port_names {axi_w* cpl_*}] {
    set names [lsearch -all -inline -not -exact $names $name]
  }
  set_io_pin_constraint -pin_names $names -region $side:*
}
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
  -corner_avoidance [expr {2 * $clock_pin_offset}]

# SCAN FLOPS
source [file dirname [info script]]/scan_swap.tcl

check_macros
save_stage 1_floorplan
