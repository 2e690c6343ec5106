# FAST CORNER
# The SS libraries are read by common.tcl. Their FF twins are read beside them, and each corner
# becomes a scene of its own, so that setup is repaired at SS and hold at FF in one session.
foreach flavour $threshold_flavours {
  foreach liberty [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_2*.lib*]] {
    read_liberty [string map {_SS_ _FF_} $liberty]
  }
}
set macro_libraries {fakeram7_64x256 fakeram_256x64}
define_scene slow -liberty [concat [lmap library [get_libs *_SS_*] {get_name $library}] $macro_libraries]
define_scene fast -liberty [concat [lmap library [get_libs *_FF_*] {get_name $library}] $macro_libraries]

# PATH GROUPS
# The layout constraints leave scan enable free, so its paths into the APB flops are timed against
# the crossing bound from the core's mean arrival. Sign-off times them only at the shift period, so
# they stand apart.
proc define_path_groups {} {
  set macro_cells [get_cells [lmap macro [macro_instances] {$macro getName}]]
  set port_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
  group_path -name sram_write -to $macro_cells
  group_path -name sram_read -from $macro_cells
  group_path -name scan_enable -from [get_ports scan_en]
  group_path -name port_in -from [get_ports $port_inputs]
  group_path -name port_out -to [all_outputs]
}

proc group_slack {group scene side} {
  set worst 0.0
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $group -scenes $scene -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  return [list $worst $total $failing]
}

proc core_setup_slack {} {
  set worst 0.0
  foreach group {clk apb_clk sram_write sram_read port_in port_out} {
    set worst [expr {min($worst, [lindex [group_slack $group slow max] 0])}]
  }
  return $worst
}

# STAGE TIMING
proc report_stage_timing {name} {
  define_path_groups
  set report [open $::layout_dir/${name}_timing.rpt w]
  puts $report [format "%-12s %-6s %-6s %10s %12s %8s" group corner check "WNS (ps)" "TNS (ps)" failing]
  foreach {scene check side} {slow setup max fast hold min} {
    foreach group {clk apb_clk sram_write sram_read port_in port_out scan_enable} {
      puts $report [format "%-12s %-6s %-6s %10.1f %12.1f %8d" $group $scene $check {*}[group_slack $group $scene $side]]
    }
  }
  foreach {scene check} {slow setup fast setup slow hold fast hold} {
    set side [expr {$check eq "setup" ? "-max" : "-min"}]
    puts $report [format "%-12s %-6s %-6s %10.1f %12.1f" all $scene $check \
      [sta::worst_slack $side -scene $scene] [sta::total_negative_slack $side -scene $scene]]
  }
  puts $report [format "limits: slew %d, capacitance %d, fanout %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  close $report
  puts [exec cat $::layout_dir/${name}_timing.rpt]
  report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock > $::layout_dir/${name}_paths.rpt
  report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock >> $::layout_dir/${name}_paths.rpt
}
