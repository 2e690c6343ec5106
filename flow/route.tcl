source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
read_stage $layout_dir/4_cts.odb
bar_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

# GLOBAL ROUTE
# No overflow is accepted: the route stops here rather than leave shorts to the detailed router.
global_route -congestion_report_file $layout_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_global_route

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -congestion_report_file $layout_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_global_repair

# A clock missed by far on global routes is not routed in detail: the flow stops here for a
# look at the paths instead.
set global_wns [core_setup_slack]
if {$global_wns < $route_setup_floor} {
  error [format "setup at SS misses by %.1f ps on global routes" [expr {-$global_wns}]]
}

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $layout_dir/5_route_drc.rpt -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top -verbose 1

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# The extraction reads the saved DEF, so the layout is saved ahead of it.
save_stage 5_route
write_verilog $layout_dir/5_route.v

# TIMING ON EXTRACTED WIRES
extract_routed 5_route
report_stage_timing 5_route
report_clock_skew
report_clock_latency
report_design_area
