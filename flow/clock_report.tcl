source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set stage $::env(CLOCK_REPORT_STAGE)
set ::clock_tree_built 1
read_stage $layout_dir/$stage.odb

# PARASITICS
if {[file exists $layout_dir/$stage.spef]} {
  read_spef $layout_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

# SINKS
# Every clock pin that clk reaches, SRAM clock pins included, but not the clock gates.
set sinks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}

# PORT REGISTERS
# Registers that a port's path starts or ends at, on clk. Clocks, resets and test inputs are left out.
set free_inputs {clk apb_clk scan_en scan_mode rst_n apb_rst_n}
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_name $port] ni $free_inputs} {
    lappend data_inputs $port
  }
}
set port_cells {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" *] -startpoints_only -only_cells]] {
  if {[get_full_name $cell] ne ""} {
    dict set port_cells [get_full_name $cell] 1
  }
}

# ARRIVALS
# The arrival of a sink is the middle of its early and late rising arrival, as report_arrival
# prints them. Insertion is the latest late arrival.
proc sink_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

set clock_skew_limit 80
set port_register_limit 30
set report [open $layout_dir/${stage}_clock.rpt w]
set faults {}
puts $report [format "%-6s %6s %10s %10s %10s %10s %10s  %s" corner sinks "first ps" "mean ps" "last ps" \
  "skew ps" "port ps" "farthest port register"]
foreach scene {slow fast} {
  set middle {}
  set last 0.0
  foreach pin $sinks {
    set times [sink_arrival $pin $scene]
    if {$times eq ""} {
      lappend faults "[get_full_name $pin] has no clk arrival at $scene"
      continue
    }
    lassign $times early late
    dict set middle $pin [expr {($early + $late) / 2}]
    set last [expr {max($last, $late)}]
  }
  set values [dict values $middle]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set first [tcl::mathfunc::min {*}$values]
  set skew [expr {[tcl::mathfunc::max {*}$values] - $first}]
  set port_gap 0.0
  set port_register ""
  dict for {pin time} $middle {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_cells $cell] && abs($time - $mean) > $port_gap} {
      set port_gap [expr {abs($time - $mean)}]
      set port_register $cell
    }
  }
  puts $report [format "%-6s %6d %10.1f %10.1f %10.1f %10.1f %10.1f  %s" $scene [llength $values] $first $mean \
    $last $skew $port_gap $port_register]
  if {$last > $clock_insertion} {
    lappend faults [format "%s: insertion %.1f ps over %d" $scene $last $clock_insertion]
  }
  if {$skew > $clock_skew_limit} {
    lappend faults [format "%s: skew %.1f ps over %d" $scene $skew $clock_skew_limit]
  }
  if {$port_gap > $port_register_limit} {
    lappend faults [format "%s: %s %.1f ps from the mean, over %d" $scene $port_register $port_gap $port_register_limit]
  }
}
set macro_count [llength [lsearch -all -inline -glob [lmap pin $sinks {get_full_name $pin}] *u_macro/clk]]
puts $report "sinks: [llength $sinks], of them SRAM clock pins: $macro_count; port registers: [dict size $port_cells]"
puts $report "limits: insertion $clock_insertion ps, skew $clock_skew_limit ps, port registers $port_register_limit ps"
puts $report [expr {[llength $faults] ? "FAIL\n[join $faults \n]" : "PASS"}]
close $report
puts [exec cat $layout_dir/${stage}_clock.rpt]
if {[llength $faults]} {
  error "clock tree misses its limits"
}
