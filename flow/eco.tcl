source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

# MODES
# The layout constraints drop the hold checks of the reset pins, which shift keeps. Shift is read
# as a mode of its own and timed at FF, so that hold repair sees both modes.
set ::clock_tree_built 1
read_db $layout_dir/5_route.odb
read_sdc -mode layout $::env(LAYOUT_SDC)
set_mode shift
define_scene fast_shift -mode shift \
  -liberty [concat [lmap library [get_libs *_FF_*] {get_name $library}] $macro_libraries]
set ::env(SIGNOFF_MODE) shift
read_sdc -mode shift $::env(LAYOUT_SDC)
set ::env(SIGNOFF_MODE) layout
set_mode layout
source $platform_dir/setRC.tcl
read_spef $layout_dir/5_route.spef
bar_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

# PORT BUFFERS
# Every data port needs a buffer or inverter between it and the logic. Repairs can join logic
# straight to a port net, so each such net gets a buffer of its own here. Clock ports keep their
# trees as built.
proc unbuffered_ports {} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach pin [$net getITerms] {
      if {![regexp {^(BUF|INV)} [[[$pin getInst] getMaster] getName]]} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

# REMAINING FAULTS
# Setup is judged without the scan enable paths of the layout constraints, which sign-off times
# only at the shift period.
proc remaining_faults {} {
  define_path_groups
  return [dict create \
    setup [core_setup_slack] \
    hold [sta::worst_slack -min -scene fast] \
    shift_hold [sta::worst_slack -min -scene fast_shift] \
    ports [llength [unbuffered_ports]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}
set before [remaining_faults]
puts "before the ECO: $before"

if {[dict get $before setup] >= 0 && [dict get $before hold] >= 0 && [dict get $before shift_hold] >= 0
    && [dict get $before ports] == 0 && [dict get $before slew] == 0 && [dict get $before capacitance] == 0
    && [dict get $before fanout] == 0} {
  puts "nothing to mend: the routed layout passes on unchanged"
  save_stage 6_final
  file copy -force $layout_dir/5_route.spef $layout_dir/6_final.spef
} else {
  # INCREMENTAL REPAIR
  # Fillers come out so that new and resized cells find room. Only nets whose pins change or move
  # are routed again.
  remove_fillers
  global_route -start_incremental
  set port_buffer BUFx2_ASAP7_75t_R
  foreach net [unbuffered_ports] {
    insert_buffer -buffer_cell $port_buffer -net [get_nets $net] -buffer_name port_buffer -net_name port_buffer
  }
  set_dont_touch [get_cells -quiet port_buffer*]

  # The last setup paths may take SLVT logic cells. Flops and clock gates stay barred, and the
  # share of SLVT cells stays far under its 25% limit.
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DFFHQN*_ASAP7_75t_SL BUF*_ASAP7_75t_SL}
  # A slow edge on a long wire costs sign-off's timer more than the flow's, so the routed repair
  # holds every data net to a tighter slew than the library's limit.
  set_max_transition $eco_max_slew [current_design]
  repair_design
  # Sign-off's timer reads a few port paths up to 5 ps worse than the flow's, so the last repair
  # aims past zero, and hold buffers may not take a path's setup slack below that aim.
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  detailed_placement
  global_route -end_incremental

  set_thread_count $route_threads
  detailed_route -output_drc $layout_dir/6_final_drc.rpt -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top -verbose 1

  filler_placement $filler_cells
  global_connect
  check_placement -verbose

  # The extraction reads the saved DEF, so the layout is saved ahead of it.
  save_stage 6_final
  extract_routed 6_final

  # SECOND ROUND
  # Nets that the first round routes anew can come out slower than their estimate. A miss that
  # extraction shows gets one more round on the extracted wires.
  set first_round [remaining_faults]
  puts "after the first round: $first_round"
  if {[dict get $first_round setup] < 0 || [dict get $first_round hold] < 0
      || [dict get $first_round shift_hold] < 0} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $layout_dir/6_final_drc.rpt -bottom_routing_layer $signal_layer_bottom \
      -top_routing_layer $signal_layer_top -verbose 1
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    save_stage 6_final
    extract_routed 6_final
  }
}
write_verilog $layout_dir/6_final.v

# CHECKS
check_supplies
check_macros

# TIMING REPORT
puts "after the ECO: [remaining_faults]"
report_stage_timing 6_final
report_design_area
