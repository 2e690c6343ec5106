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
source $platform_dir/setRC.tcl
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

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
set unmatched 0
set unknown_nets 0
dict for {name counts} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $tail_nets $name]} {
    incr unmatched
    continue
  }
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
puts "figure annotated_pins $annotated"
report_activity_annotation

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
