source [file dirname [info script]]/common.tcl

read_stage $layout_dir/2_pdn.odb
bar_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# IDEAL CLOCK
# Until the tree is built, clk arrives at the insertion delay it is built to,
# in the library's unit (ps).
set_clock_latency $clock_insertion [get_clocks clk]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# LEGAL PLACEMENT
global_placement -incremental -timing_driven -routability_driven -density $place_density
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_supplies
check_macros
check_constraints

save_stage 3_place
write_verilog $layout_dir/3_place.v

# TIMING REPORT
set macro_cells [get_cells [lmap macro [macro_instances] {$macro getName}]]
group_path -name sram_write -to $macro_cells
group_path -name sram_read -from $macro_cells
# Scan enable paths are timed at the functional period in this mode, so they
# stand apart from the port budgets.
set port_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
group_path -name scan_enable -from [get_ports scan_en]
group_path -name port_in -from [get_ports $port_inputs]
group_path -name port_out -to [all_outputs]
estimate_parasitics -placement

set report [open $layout_dir/3_place_timing.rpt w]
puts $report [format "%-12s %10s %12s %10s" group "WNS (ps)" "TNS (ps)" failing]
foreach group {clk apb_clk sram_write sram_read port_in port_out scan_enable} {
  set wns 0.0
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $group -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + $slack}]
    incr failing
  }
  puts $report [format "%-12s %10.1f %12.1f %10d" $group $wns $tns $failing]
}
puts $report [format "%-12s %10.1f %12.1f" all [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $report
puts [exec cat $layout_dir/3_place_timing.rpt]
report_checks -group_path_count 3 -format full_clock > $layout_dir/3_place_paths.rpt
report_design_area

# CONGESTION
global_route -allow_congestion -congestion_report_file $layout_dir/3_place_congestion.rpt -verbose
