# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift layout}} {
    error "rotuma_crf.sdc: unknown mode $mode"
}

# CORE CLOCK
# Scan shift runs the core clock at the shift period.
set shift_period 10000
if {$mode eq "shift"} {
    set core_period $shift_period
} else {
    set core_period 943
}
create_clock -name clk -period $core_period [get_ports clk]

# APB CLOCK
set apb_period 10000
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

# MARGINS
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is a typical view only, so the macros get twice the derate of the cells.
foreach macro {fakeram7_64x256 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# TEST INPUTS
if {$mode eq "shift"} {
    # Shift holds test mode high, so the reset synchronisers are bypassed. Scan enable stays free
    # because its change between shift and capture reaches every scan flop and clock gate, and
    # this is the only signed-off mode that can time it.
    set_case_analysis 1 [get_ports scan_mode]
} elseif {$mode eq "func"} {
    # Functional use holds both test inputs low.
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
    # The layout flow leaves scan enable free so that the shift paths get hold repair. Test mode
    # stays low because the reset bypass is timed in the shift mode.
    set_case_analysis 0 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT REFERENCE
# Port delays count from the mean clock arrival at the registers once the tree is built, because
# the neighbouring blocks are balanced to the same insertion delay.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

proc set_port_budget {patterns clock input_max output_max} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $input_max $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $output_max $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

set core_shift_budget [expr {0.4 * $core_period}]
set apb_shift_budget [expr {0.4 * $apb_period}]

# STREAM PORTS
if {$mode eq "shift"} {
    set_port_budget {rx_* ack_in_* fwd_* ack_out_*} $core_clock $core_shift_budget $core_shift_budget
} else {
    set_port_budget {rx_* ack_in_* fwd_* ack_out_*} $core_clock 380 425
}

# HOST PORTS
if {$mode eq "shift"} {
    set_port_budget {axi_* cpl_*} $core_clock $core_shift_budget $core_shift_budget
} else {
    set_port_budget {axi_* cpl_*} $core_clock 515 515
}

# APB PORTS
set_port_budget apb_p* $apb_clock [expr {0.4 * $apb_period}] [expr {0.4 * $apb_period}]

# SCAN PORTS
set apb_scan_chain 15                       ;# the one chain on apb_clk
set core_scan_ports {scan_en scan_mode}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain != $apb_scan_chain} {
        lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set apb_scan_ports [list "scan_in\[$apb_scan_chain\]" "scan_out\[$apb_scan_chain\]"]
set_port_budget $core_scan_ports $core_clock [expr {0.4 * $core_period}] [expr {0.4 * $core_period}]
set_port_budget $apb_scan_ports $apb_clock [expr {0.4 * $apb_period}] [expr {0.4 * $apb_period}]

# SCAN ENABLE IN LAYOUT
# Scan enable changes only between shift and capture, under the shift clock, and the shift mode
# times those paths against the scan port budget, which leaves 0.6 of the shift period. The layout
# mode sets the same bound, so repair builds a tree for fanout and slew instead of one for a 943 ps
# setup that no mode asks for.
if {$mode eq "layout"} {
    set_max_delay [expr {0.6 * $shift_period}] -from [get_ports scan_en]
}

# RESETS
if {$mode eq "shift"} {
    set_port_budget rst_n $core_clock $core_shift_budget $core_shift_budget
    set_port_budget apb_rst_n $apb_clock $apb_shift_budget $apb_shift_budget
} else {
    set_input_delay {*}$core_clock 0 [get_ports rst_n]
    set_input_delay {*}$apb_clock 0 [get_ports apb_rst_n]
    # The reset pins are asynchronous and enter through three-flop synchronisers, so the zero
    # delays above only give the timer a start. One core period keeps their wires short enough
    # for an assertion to reach the first stage within a cycle.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
    # A synchroniser takes a reset edge at any time, so the reset pins have no hold requirement.
    set_false_path -hold -from [get_ports {rst_n apb_rst_n}]
}

# CLOCK CROSSINGS
# The APB request and the held address and data cross into clk through a two-flop synchroniser and
# registers that stay still while the core samples them. One core period bounds each wire, so the
# held data settles before the synchronised request can take it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# The acknowledge and the held read data cross back the same way, under the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# The clocks are asynchronous and the synchronisers take any arrival, so apb_clk to clk has no hold check.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# For the same reason clk to apb_clk has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
