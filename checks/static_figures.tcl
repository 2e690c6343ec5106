source [file dirname [info script]]/read_layout.tcl
source [file dirname [info script]]/clock_trace.tcl
read_def $::env(FIGURES_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slvt_share_max $::env(SLVT_SHARE_MAX)
set gated_share_min $::env(GATED_SHARE_MIN)
set utilisation_target $::env(UTILISATION_TARGET)
set utilisation_tolerance $::env(UTILISATION_TOLERANCE)
set unit_gate_pattern {*.u_icg}

# CELL CLASSES
# Taps, fillers and decaps are left out of the cell count, since they would
# lower the SLVT share without doing any work. Decaps still count as used area.
set cells 0
set slvt 0
set flops {}
set gates {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match DECAP* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    lappend flops $inst
  } elseif {[string match ICG* $name]} {
    lappend gates $inst
  }
}

# GATED FLOPS
set gated 0
set free {}
foreach flop $flops {
  if {[clock_source [$flop findITerm CLK]] ne ""} {
    incr gated
  } else {
    lappend free [$flop getName]
  }
}

# GATE LEVELS
# A register-level gate must reach a unit gate, possibly through other
# register-level gates.
set unit_gates 0
set orphans {}
set orphan_units {}
foreach gate $gates {
  if {[string match $unit_gate_pattern [$gate getName]]} {
    incr unit_gates
    continue
  }
  set source [clock_source [$gate findITerm CLK]]
  while {$source ne "" && ![string match $unit_gate_pattern [$source getName]]} {
    set source [clock_source [$source findITerm CLK]]
  }
  if {$source eq ""} {
    lappend orphans [$gate getName]
    set unit other
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$load isOutputSignal]} {
        set unit [lindex [split [[$load getInst] getName] .] 0]
        break
      }
    }
    dict incr orphan_units $unit
  }
}

# FIGURES
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set gated_share [expr {100.0 * $gated / max(1, [llength $flops])}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set faults {}
puts [format "cells %d, SLVT %d, flops %d, gated %d, clock gates %d (unit %d)" \
  $cells $slvt [llength $flops] $gated [llength $gates] $unit_gates]
puts [format "figure slvt_share_pct %.2f max %s" $slvt_share $slvt_share_max]
if {$slvt_share > $slvt_share_max} {
  lappend faults [format "SLVT share %.2f%% is over %s%%" $slvt_share $slvt_share_max]
}
puts [format "figure gated_flops_pct %.2f min %s" $gated_share $gated_share_min]
if {$gated_share < $gated_share_min} {
  lappend faults [format "%.2f%% of flops are gated, under %s%% (ungated: %s)" \
    $gated_share $gated_share_min [lrange $free 0 4]]
}
puts [format "figure register_gates_below_unit_gates %d of %d" \
  [expr {[llength $gates] - $unit_gates - [llength $orphans]}] [expr {[llength $gates] - $unit_gates}]]
if {[llength $orphans]} {
  lappend faults "[llength $orphans] register-level gates are below no unit gate, by unit: $orphan_units"
}
puts [format "figure utilisation_pct %.2f target %s within %s" $utilisation $utilisation_target $utilisation_tolerance]
if {abs($utilisation - $utilisation_target) > $utilisation_tolerance} {
  lappend faults [format "utilisation %.2f%% is not within %s points of %s%%" \
    $utilisation $utilisation_tolerance $utilisation_target]
}

if {[llength $faults]} {
  puts "static figures: FAIL"
  puts [join $faults \n]
  exit 1
}
puts "static figures: PASS"
