# SETTINGS
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(SYNTH_PLATFORM)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Flops and clock gates come from the RVT sequential library alone, while logic may take LVT and
# SLVT twins. The macros come last because the first library sets the units (ps, fF).
read_liberty $::env(SYNTH_LIBERTY)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# CELL CHOICE
# The fractional-drive cells are barred as in the platform. Only flops with a scan twin remain
# (DFFHQNx1 to x3 for SDFHx1 to x3), and the one clock gate that the register gates may use.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# DESIGN
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach assignment $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $assignment
    }
}
# A build that keeps the units as modules serves only to count cells by unit.
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) ne ""} {
    set_keep_hierarchy -ports {*}$::env(SYNTH_UNITS)
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
set_reset_inputs {rst_n apb_rst_n}

# REGISTERS
# Registers keep their RTL names and polarity, and equal or constant ones are not merged, so that
# the sign-off comparison with the RTL can follow every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, while synthesis would count them
# from the clock pin and charge the estimated tree to every port path. A given latency ends that
# estimate, and a small positive one keeps the tree behind the clock gates.
set_clock_latency 1 [all_clocks]

# Synthesis drops an instantiated clock gate whose enable it proves always on, so the unit gates
# are held in place.
set unit_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $unit_gates]} {
    set_dont_touch $unit_gates
}

# SYNTHESIS
synthesize -stages $out/stages

# OUTPUTS
write_netlist $out/$top.v
write_hints $out/hints
write_reference -findings $out/reference.findings $out/reference.v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) ne ""} {
    report_cell_usage > $out/cell_usage_by_unit.txt
}
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
report_check_types -violators > $out/electrical.txt

# COUNTS
set counts [dict create cells 0 flops 0 clock_gates 0 gated_flops 0 macros 0 lvt 0 slvt 0 buffers 0 ties 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[string match DFF* $master]} {
        dict incr counts flops
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts slvt
    } elseif {[string match *_ASAP7_75t_L $master]} {
        dict incr counts lvt
    }
}

# A flop counts as gated when its clock pin is driven by a clock gate.
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match DFF* [get_property $cell ref_name]]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
            dict incr counts gated_flops
        }
    }
}

# SUMMARY
set summary [open $out/summary.txt w]
dict for {name value} $counts {
    puts $summary "$name $value"
}
set standard_cells [expr {[dict get $counts cells] - [dict get $counts macros]}]
puts $summary [format "slvt_share %.4f" [expr {double([dict get $counts slvt]) / $standard_cells}]]
puts $summary [format "gated_share %.4f" [expr {double([dict get $counts gated_flops]) / [dict get $counts flops]}]]
report_design_area > $out/area.txt
set area_report [open $out/area.txt]
regexp {[0-9]+(\.[0-9]+)?} [read $area_report] area
close $area_report
puts $summary "area_um2 $area"
puts $summary "ideal_worst_slack_ps [worst_slack -max]"
puts $summary "ideal_total_negative_slack_ps [total_negative_slack -max]"
close $summary
