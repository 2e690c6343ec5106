source [file dirname [info script]]/settings.tcl

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set check_dir $::env(CHECK_DIR)

# LIBRARIES
foreach flavour $threshold_flavours {
  foreach liberty [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_2*.lib*]] {
    read_liberty [string map [list _SS_ _${corner}_] $liberty]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# DESIGN
# The block is timed flat on its routed netlist, under its own constraints or under the hand-off
# ones, or as one cell of its timing model inside a wrapper with the same ports.
if {$side in {own block}} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design rotuma_crf
  read_spef $::env(HANDOFF_SPEF)
} else {
  read_liberty $::env(HANDOFF_LIBERTY)
  read_verilog $::env(CHECK_WRAPPER)
  link_design rotuma_crf_wrapper
}
if {$side eq "own"} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(BLOCK_SDC)
} else {
  read_sdc $::env(HANDOFF_SDC)
}

# PORT SLACK
# A port's slack is that of the worst path through it. A port that reaches no check, such as an
# unread input, reads as the negative of its delay, so it is looked up first.
proc port_slack {port direction property} {
  if {$direction eq "input"} {
    set ends [get_fanout -from [get_ports $port] -endpoints_only -flat]
  } else {
    set ends [get_fanin -to [get_ports $port] -startpoints_only -flat]
  }
  set slack [get_property [get_ports $port] $property]
  if {![llength $ends] || $slack eq "" || abs($slack) > 1e20} {
    return none
  }
  format %.2f $slack
}

set report [open $check_dir/${side}_${corner}.tsv w]
puts $report "port\tdirection\tsetup\thold"
foreach port [lsort [concat [lmap port [all_inputs -no_clocks] {get_full_name $port}] \
    [lmap port [all_outputs] {get_full_name $port}]]] {
  set direction [get_property [get_ports $port] direction]
  set setup [port_slack $port $direction slack_max]
  set hold [port_slack $port $direction slack_min]
  puts $report "$port\t$direction\t$setup\t$hold"
}
close $report
