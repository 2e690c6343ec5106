source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_stage $layout_dir/3_place.odb
bar_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# REGIONAL UNIT GATES
# Each large unit spreads over much of the core, and one gate at the centre of its sinks sends the
# clock out from there and back again. The unit's gate gets a copy for each further region of its
# loads (register gates, flops and macros), on the same clock, enable and test enable, and each
# copy takes the register gates and flops of its region. Macros stay on the unit's own gate, because
# sign-off compares a macro's clock pin with the RTL's gate, and a copy has no partner there. The
# regions come from k-means on the load positions, started from the load farthest from the centre
# and then each load farthest from the centres so far, so
# the split repeats exactly. Each copy is named as a unit gate, so it is sized, placed at the centre
# of its loads and timed as one below.
proc load_regions {loads count} {
  set points [lmap load $loads {lrange [$load getAvgXY] 1 2}]
  set cx 0.0
  set cy 0.0
  foreach p $points { set cx [expr {$cx + [lindex $p 0]}]; set cy [expr {$cy + [lindex $p 1]}] }
  set cx [expr {$cx / [llength $points]}]
  set cy [expr {$cy / [llength $points]}]
  set centres {}
  set start [list $cx $cy]
  while {[llength $centres] < $count} {
    set best_point ""
    set best_distance -1
    foreach p $points {
      set nearest inf
      foreach c [expr {[llength $centres] ? $centres : [list $start]}] {
        set nearest [expr {min($nearest, abs([lindex $p 0] - [lindex $c 0]) + abs([lindex $p 1] - [lindex $c 1]))}]
      }
      if {$nearest > $best_distance} {
        set best_distance $nearest
        set best_point $p
      }
    }
    lappend centres $best_point
  }
  for {set round 0} {$round < 30} {incr round} {
    set members [lrepeat $count {}]
    set index 0
    foreach p $points {
      set best 0
      set best_distance inf
      for {set i 0} {$i < $count} {incr i} {
        set c [lindex $centres $i]
        set distance [expr {abs([lindex $p 0] - [lindex $c 0]) + abs([lindex $p 1] - [lindex $c 1])}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set moved {}
    for {set i 0} {$i < $count} {incr i} {
      set sx 0.0
      set sy 0.0
      foreach m [lindex $members $i] {
        set sx [expr {$sx + [lindex $points $m 0]}]
        set sy [expr {$sy + [lindex $points $m 1]}]
      }
      set n [llength [lindex $members $i]]
      lappend moved [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : [lindex $centres $i]}]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  return [lmap group $members {lmap m $group {lindex $loads $m}}]
}

set block [ord::get_db_block]
set regional_copies {}
foreach {unit count} $regional_gates {
  set gate [$block findInst $unit.u_clock_gate.u_icg]
  set loads {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads $load
    }
  }
  # The unit's own gate keeps the region with most of the unit's macros (the first where it has
  # none), so that its tree passes beside them.
  set groups [load_regions $loads $count]
  set own 0
  set most 0
  set index 0
  foreach group $groups {
    set macros 0
    foreach load $group {
      if {[[[$load getInst] getMaster] isBlock]} {
        incr macros
      }
    }
    if {$macros > $most} {
      set most $macros
      set own $index
    }
    incr index
  }
  set region 1
  set index -1
  foreach group $groups {
    incr index
    if {$index == $own} continue
    incr region
    set name $unit.u_clock_gate_region$region.u_icg
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block $unit.u_clock_gate_region$region.gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $group {
      if {[[[$load getInst] getMaster] isBlock]} continue
      $load disconnect
      $load connect $net
    }
    lappend regional_copies $name
    puts "regional gate $name: [llength $group] loads"
  }
}

# REGISTER GATE COPIES
# Placement can spread the flops of a register-level gate over tens of microns. The builder then
# puts one or two buffer levels below the gate, and those flops come out later than the rest of
# their unit. A register-level gate whose flops span more than register_gate_span is split by
# k-means into the fewest groups that each stay within it. Each further group gets a copy of the
# gate on the same clock, enable and test enable, and every gate stands at the centre of its flops.
proc load_span {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

proc place_at_centre {inst loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
  $inst setPlacementStatus PLACED
}

set split_gates 0
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match *.u_icg [$gate getName]]} continue
  set loads {}
  set flops_only 1
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || ![$master isSequential]} {
      set flops_only 0
    }
    lappend loads $load
  }
  if {!$flops_only || [llength $loads] < 2 || [load_span $loads] <= $register_gate_span} continue
  for {set count 2} {$count <= [llength $loads]} {incr count} {
    set groups [load_regions $loads $count]
    set widest 0.0
    foreach group $groups {
      if {[llength $group]} {
        set widest [expr {max($widest, [load_span $group])}]
      }
    }
    if {$widest <= $register_gate_span} break
  }
  incr split_gates
  set index 0
  foreach group $groups {
    if {![llength $group]} continue
    incr index
    if {$index == 1} {
      place_at_centre $gate $group
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gate getName]_copy$index.gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $group {
      $load disconnect
      $load connect $net
    }
    place_at_centre $copy $group
    incr gate_copies
  }
}
puts "register gate copies: $gate_copies for $split_gates gates"

# SRAM CLOCK PINS
# The tree builder puts the macros on a tree of their own, well ahead of the flops. Their clock
# pins are taken off before the tree is built and joined to the register tree afterwards.
set sram_clocks {}
foreach macro [macro_instances] {
  set pin [$macro findITerm clk]
  lappend sram_clocks $macro [$pin getNet]
  $pin disconnect
}

# CLOCK GATES
# Synthesis leaves every gate at the smallest RVT size. Each is swapped for an SLVT gate, and the
# unit gates, which drive the first level of their trees, for a larger one.
set database [ord::get_db]
set unit_gates [concat [lmap unit $trunk_units {string cat $unit .u_clock_gate.u_icg}] $regional_copies]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  if {[$inst getName] in $unit_gates} {
    $inst swapMaster [$database findMaster $unit_gate_cell]
  } else {
    $inst swapMaster [$database findMaster $register_gate_cell]
  }
}

# UNIT GATES
# Each unit gate stands at the centre of what it clocks, so that the trunk ends where the unit's
# tree starts and no wire runs back from the gate to its sinks.
foreach gate $unit_gates {
  set inst [$block findInst $gate]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    lassign [$load getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count} {
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# TREE
# The clock cells are SLVT, which the flow otherwise bars, so they are freed for the tree and the
# macro leaves only.
unset_dont_use $clock_buffers

# Larger leaf clusters and shorter steps than the stock tree take one level out of each unit's
# tree and shorten the slow wires of the trunk.
clock_tree_synthesis -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance

# SHARED TRUNK
# The clock pin sits at the northwest corner, so the tree's first levels form one chain of buffers
# from the pin to the middle of the core, and every sink's clock passes through all of them. The
# builder sizes that chain by its own balance and may give it cells as small as BUFx4f. Each buffer
# of the chain, up to the one that drives the first branching, that is smaller than the trunk cell
# is set to it (clock_buffers runs from small to large). Every sink lies behind them, so the
# insertion delay falls by the same amount everywhere and the balance below is kept.
set net [[$block findBTerm clk] getNet]
set shared_trunk {}
while {1} {
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {[[$inst getMaster] getName] ni $clock_buffers} break
  lappend shared_trunk $inst
  set net [[$inst findITerm Y] getNet]
}
foreach inst $shared_trunk {
  set size [lsearch $clock_buffers [[$inst getMaster] getName]]
  if {$size >= [lsearch $clock_buffers $trunk_buffer]} continue
  puts "shared trunk: [$inst getName] [[$inst getMaster] getName] to $trunk_buffer"
  $inst swapMaster [$database findMaster $trunk_buffer]
}

# SRAM LEAVES
# Each macro gets a leaf buffer of its own beside its clock pin. The buffer is fed from the net of
# its unit's own tree that lies nearest the macro among those whose arrival is that of the branches
# feeding register leaves, so the macro is clocked with the flops. That arrival is the mean over
# the unit's gate and its regional copies, whose trees the builder balances together. Nets behind
# a register gate are passed by, because that gate's enable has nothing to do with the macro.
# The unit's own gate heads the region with most of its macros (REGIONAL UNIT GATES), so such a
# net passes beside them.
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc tree_nets {net} {
  set nets [list $net]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set master [[$load getInst] getMaster]
    if {[string match ICG* [$master getName]] || [$master isSequential]} continue
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

proc feeds_flops {net} {
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {![$load isOutputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 2 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The arrival at the inputs of the leaf buffers that drive flops, over the given tree nets.
proc branch_arrivals {nets} {
  set arrivals {}
  foreach net $nets {
    set driver [[net_driver $net] getInst]
    if {[string match ICG* [[$driver getMaster] getName]] || ![feeds_flops $net]} continue
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend arrivals [clock_arrival [pin_of $input]]
      }
    }
  }
  return $arrivals
}

estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
foreach {macro gated_net} $sram_clocks {
  set gate [[net_driver $gated_net] getInst]
  set unit [string range [$gate getName] 0 [expr {[string first .u_clock_gate [$gate getName]] - 1}]]
  set nets [tree_nets $gated_net]
  set unit_nets $nets
  foreach copy $regional_copies {
    if {[string match $unit.* $copy]} {
      lappend unit_nets {*}[tree_nets [[[$block findInst $copy] findITerm GCLK] getNet]]
    }
  }
  set branch_arrivals [branch_arrivals $unit_nets]
  if {![llength $branch_arrivals]} {
    error "no branch of [$gate getName] or its copies drives flops"
  }
  set target [expr {[tcl::mathop::+ {*}$branch_arrivals] / [llength $branch_arrivals]}]

  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach net $nets {
    if {abs([clock_arrival [pin_of [net_driver $net]]] - $target) > $sram_tap_window} continue
    foreach tap [$net getITerms] {
      lassign [$tap getAvgXY] found tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no net of [$gate getName]'s tree arrives within $sram_tap_window ps of [format %.1f $target] ps"
  }
  $pin connect $best
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$macro getName]/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock -net_name sram_clock
  estimate_parasitics -placement
  puts [format "%s on %s, %.1f um away, branch arrival %.1f ps, macro %.1f ps" [$macro getName] \
    [$best getName] [expr {double($best_distance) / $dbu}] $target [clock_arrival [pin_of $pin]]]
}

bar_cells

# TRUNK RULE
# Every net from the clock pin to a unit gate is routed at twice the spacing. The width stays at
# the minimum, because the width tables of M2 to M7 allow only the minimum or five times it, and
# the router draws a wider rule as a taper.
create_ndr -name clock_trunk -width *1 -spacing *2
set trunk_nets {}
foreach gate $unit_gates {
  set pin [[$block findInst $gate] findITerm CLK]
  while {1} {
    set net [$pin getNet]
    if {[$net getName] in $trunk_nets} break
    lappend trunk_nets [$net getName]
    if {[$net getName] eq "clk"} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    set pin ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set pin $input
      }
    }
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
puts "trunk: [llength $trunk_nets] nets"

# PROPAGATED CLOCKS
# Port delays count from the mean arrival once the tree is in, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# SCAN ORDER BY LEAF
source [file dirname [info script]]/scan_reorder.tcl

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
# The constraints were checked at placement. Behind the tree the timer also lists the unread
# inputs as unconstrained ends, so check_setup is left to sign-off from here on.
global_connect
check_supplies
check_macros

save_stage 4_cts

# TIMING REPORT
estimate_parasitics -placement
report_stage_timing 4_cts
report_clock_skew
report_clock_latency
report_design_area
