source [file dirname [info script]]/read_layout.tcl

# TYPICAL LIBRARIES
foreach flavour $threshold_flavours {
  foreach liberty [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}VT_TT_nldm_2*.lib*]] {
    read_liberty $liberty
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# DESIGN
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# ACTIVITY
# The simulator writes one record a net, which the SAIF reader would match to
# ports only, so each net's activity is set on its driver instead. The window
# is the difference of two records that start at the traffic's start and end.
proc read_activity {file} {
  set handle [open $file]
  set depth 0
  set nets {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {^\(TIMESCALE (\d+) (fs|ps|ns|us)\)} $line -> multiplier unit]} {
      set scale [expr {$multiplier * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
      continue
    }
    if {[string match (INSTANCE* $line] || $line eq "(NET"} {
      incr depth
    } elseif {$line eq ")"} {
      incr depth -1
    } elseif {$depth == 3 && [regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name high unknown toggles]} {
      dict set nets [string map {\\ ""} $name] [list $high $unknown $toggles]
    }
  }
  close $handle
  if {![info exists duration] || ![info exists scale]} {
    error "$file has no duration or time scale"
  }
  return [list [expr {$duration * $scale}] $nets $scale]
}

lassign [read_activity $::env(POWER_SAIF)] duration nets scale
lassign [read_activity $::env(POWER_SAIF_TAIL)] tail_duration tail_nets tail_scale
if {$scale != $tail_scale} {
  error "the two activity records have different time scales"
}
set window [expr {$duration - $tail_duration}]
if {$window <= 0} {
  error "the activity window is empty"
}

set block [ord::get_db_block]
set annotated 0
set annotated_nets {}
set unmatched 0
set start_only 0
set unknown_nets 0
dict for {name counts} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr unmatched
    continue
  }
  if {![dict exists $tail_nets $name]} {
    incr start_only
    continue
  }
  dict set annotated_nets [$net getName] 1
  lassign $counts high unknown toggles
  lassign [dict get $tail_nets $name] tail_high tail_unknown tail_toggles
  if {$unknown > $tail_unknown} {
    incr unknown_nets
  }
  set density [expr {($toggles - $tail_toggles) / $window}]
  set duty [expr {min(1.0, max(0.0, ($high - $tail_high) * $scale / $window))}]
  set activity($name) [list $density $duty [expr {$unknown - $tail_unknown}]]
  set pins {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend pins [sta::find_pin [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach pin $pins {
    sta::set_power_pin_activity $pin $density $duty
    incr annotated
  }
}
puts [format "activity window %.1f ns, %d driver pins set, %d simulated nets not in the layout, %d nets unknown in the window" \
  [expr {$window * 1e9}] $annotated $unmatched $unknown_nets]
report_activity_annotation

# DRIVER PINS OF THE NETLIST
# The count walks the instances and ports, not the record, so that a record
# that is short at every load still shows against it. An output on no net has
# nothing to record and is left out.
set cell_outputs 0
set tie_outputs 0
set floating_outputs {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend floating_outputs "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    incr cell_outputs
    if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      incr tie_outputs
    }
  }
}
set input_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    incr input_ports
  }
}
set driver_pins [expr {$cell_outputs + $input_ports}]

# Nets without activity
set supply_nets {}
set silent_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  } elseif {![dict exists $annotated_nets [$net getName]]} {
    lappend silent_nets [$net getName]
  }
}
puts "driver pins in the netlist: $driver_pins ($cell_outputs cell outputs with $tie_outputs tie cells, $input_ports input ports)"
puts "excluded: [llength $floating_outputs] cell outputs on no net [lrange $floating_outputs 0 9]"
puts "excluded: [llength $supply_nets] supply nets $supply_nets"
puts "nets of the netlist without activity: [llength $silent_nets], $start_only of them missing from the end record only [lrange $silent_nets 0 9]"

set short_max $::env(POWER_SHORT_PINS_MAX)
set short [expr {$driver_pins - $annotated}]
puts "figure netlist_driver_pins $driver_pins"
puts "figure annotated_pins $annotated"
puts "figure annotation_short_pins $short max $short_max"
if {$short > $short_max} {
  puts "power annotation: FAIL, $annotated of $driver_pins driver pins annotated, $short short, over $short_max"
  exit 1
}

# PARASITICS
# Read after the annotation check, so that a short record fails before the
# long SPEF read.
source $platform_dir/setRC.tcl
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# MACRO ENABLES
# An enable that is unknown for part of the window counts as enabled.
set macros 0
set enabled {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [[[$inst findITerm ce_in] getNet] getName]
  if {![info exists activity($name)]} {
    error "the enable of [$inst getName] was not simulated"
  }
  lassign $activity($name) density duty unknown
  if {$density > 0 || $duty > 0 || $unknown > 0} {
    lappend enabled [$inst getName]
  }
}
puts "macros enabled in the window: [llength $enabled] of $macros $enabled"

# POWER
report_power -digits 6

# Groups come in the order total, sequential, combinational, clock, macro and
# pad, four figures each.
set groups [sta::design_power [sta::cmd_scene]]
set total [lindex $groups 3]
set macro [lindex $groups 19]
puts "figure enabled_macros [llength $enabled]"
puts [format "figure total_mw %.4f" [expr {$total * 1e3}]]
puts [format "figure macro_mw %.4f" [expr {$macro * 1e3}]]
puts [format "figure standard_cell_mw %.4f" [expr {($total - $macro) * 1e3}]]
