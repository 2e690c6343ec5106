lassign $argv idle_report partial_report full_report
set idle_share_max $::env(IDLE_SHARE_MAX)
set partial_share_max $::env(PARTIAL_SHARE_MAX)

proc figure {report name} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp -line "^figure $name (\\S+)$" $text -> value]} {
    error "$report has no $name figure"
  }
  return $value
}

# SHARES OF FULL LOAD
set full [figure $full_report standard_cell_mw]
set idle [figure $idle_report standard_cell_mw]
set partial [figure $partial_report standard_cell_mw]
if {$full <= 0} {
  error "full-load power is $full mW"
}
set idle_share [expr {100.0 * $idle / $full}]
set partial_share [expr {100.0 * $partial / $full}]

puts [format "%-10s %12s %12s %8s" load "cells (mW)" "share (%)" "max (%)"]
puts [format "%-10s %12.3f %12.1f %8s" full $full 100.0 -]
puts [format "%-10s %12.3f %12.1f %8s" 25% $partial $partial_share $partial_share_max]
puts [format "%-10s %12.3f %12.1f %8s" idle $idle $idle_share $idle_share_max]

set faults {}

# SAME ANNOTATION AT EVERY LOAD
# Each load simulates the same netlist, so each must set activity on the same
# number of driver pins; a short annotation reads low power and would pass.
set pins_full [figure $full_report annotated_pins]
set pins_partial [figure $partial_report annotated_pins]
set pins_idle [figure $idle_report annotated_pins]
puts "annotated driver pins: full $pins_full, 25% $pins_partial, idle $pins_idle"
if {$pins_full != $pins_partial || $pins_full != $pins_idle} {
  lappend faults "annotated driver pins differ between loads: full $pins_full, 25% $pins_partial, idle $pins_idle"
}
if {$pins_full <= 0} {
  lappend faults "no driver pin is annotated at full load"
}
set idle_macros [figure $idle_report enabled_macros]
puts "macros enabled while idle: $idle_macros"
if {$idle_macros != 0} {
  lappend faults "$idle_macros macros are enabled while idle"
}
if {$idle_share > $idle_share_max} {
  lappend faults [format "idle power is %.1f%% of full load, over %s%%" $idle_share $idle_share_max]
}
if {$partial_share > $partial_share_max} {
  lappend faults [format "power at 25%% load is %.1f%% of full load, over %s%%" $partial_share $partial_share_max]
}
if {[llength $faults]} {
  puts "power shares: FAIL"
  puts [join $faults \n]
  exit 1
}
puts "power shares: PASS"
