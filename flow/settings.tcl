# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set scan_buffer BUFx4_ASAP7_75t_R
set threshold_flavours {R L SL}

# FLOORPLAN
set target_utilisation 0.47
set routed_growth 1.144         ;# routed over synthesized standard-cell area, scan twins counted
set die_area_max 66000.0        ;# um2, the outline goal
set aspect_ratio 2.0            ;# core width over core height
set core_margin_y 1.08          ;# die edge to core, north and south
set core_margin_x 2.16          ;# twice the north margin, so the die is 2:1 as well
set macro_halo 2.0
set macro_grid_y 2.16           ;# common multiple of the row height and the M4 pitch
set macro_stack_gap 2.16        ;# between the two macros of a column
set host_strip 20.0             ;# core bottom to the buffer macros
set east_strip 15.0             ;# forwarding block to the east core edge
set buffer_channel 24.0         ;# between the two columns of a line buffer
set record_channel 12.0         ;# between the two record macros
set placement_block_west 0.13   ;# west edge of the placement block, share of the core width
set tap_distance 25.0

# PINS
set pin_sides {
  left   {rx_* ack_in_*}
  right  {fwd_* ack_out_*}
  bottom {axi_* cpl_*}
  top    {clk apb_* rst_n scan_*}
}
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}
set clock_pin_offset 5.0        ;# clk from the northwest corner

# ROUTING
set signal_layer_bottom M2
set signal_layer_top M7
# Clock nets that drive clock cells (the trunk and the upper tree levels) are routed on M5 to M7,
# whose resistance is 12 to 19 ohm/um against 36 and 46 on M3 and M2; leaf nets keep the signal
# layers. The tree builder is not given the range: with it, its tree came out 12.6 ps later at the
# tree stage (clock tree record, section Release 1.3).
set clock_layer_bottom M5
set clock_layer_top M7

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 6.48 offset 1.0}
set m7_strap {width 0.544 spacing 0.256 pitch 12.96 offset 2.0}
set m8_strap {width 1.6 spacing 2.0 pitch 10.8 offset 2.0}
set m9_strap {width 1.6 spacing 2.0 pitch 7.2 offset 1.0}
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
set bump_pitch 50.0
set bump_pad 16.0
set bump_point_step 4.0

# PLACEMENT
set place_density 0.60
set clock_insertion 350         ;# ps, the insertion delay the clock tree is built to

# SCAN
set core_chain_count 15
set apb_chain_count 1
set scan_band 10.8              ;# height of the bands that order the flops
set reset_sync_pattern {u_reset_ctrl.u_*.*}   ;# flops inside the crf_reset_sync instances
set reset_sync_flops 9                         ;# three synchronisers of three flops
set sync_first_pattern {*.meta*}              ;# first stage of every crf_sync

# CLOCK TREE
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 50           ;# ps, keeps 30 of the 80 for routing
set clock_max_slew 65           ;# ps at SS, for 60 at the typical corner
set clock_cluster_size 24       ;# register gates and flops under one leaf buffer
set clock_cluster_diameter 60   ;# um
set clock_buffer_distance 80    ;# um between tree cells, against about 130 in the stock tree
set trunk_units {u_ingress u_crc32c u_order u_records u_ackpath u_pbuf u_fbuf}
set regional_gates {u_records 4 u_pbuf 2 u_ingress 3 u_fbuf 2}   ;# units whose gate gets a copy for each further region
set unit_gate_cell ICGx8DC_ASAP7_75t_SL  ;# drives the first level of its unit's tree directly
set register_gate_cell ICGx2_ASAP7_75t_SL
set register_gate_span 20      ;# um, widest spread of a register-level gate's flops
set sram_clock_buffer BUFx12f_ASAP7_75t_SL ;# a BUFx4f on a macro clock pin took 56 ps and made it the latest sink
set sram_tap_window 10          ;# ps around the arrival of the register branches
set trunk_buffer BUFx12f_ASAP7_75t_SL  ;# the shared chain from the clock pin; BUFx16f loads its driver more
set hold_margin 5               ;# ps at FF, the repair after the tree
set eco_hold_margin 10          ;# ps at FF, the routed repair's aim. The routed stages read sign-off's extraction,
                                ;# on which the flow's timer read the worst hold path as sign-off did; the aim keeps
                                ;# room for the top's flat timing, which may read a few ps less
set eco_setup_margin 10         ;# ps at SS, the routed repair's aim
set eco_max_slew 110             ;# ps at SS on data nets in the routed repair

# DETAILED ROUTING
set route_threads 8
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# every threshold flavour, to match the implant beside them
set route_setup_floor -50       ;# ps at SS on global routes, below which detailed routing waits
