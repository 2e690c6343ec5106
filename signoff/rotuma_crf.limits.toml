kind = "block"
kit = "asap7"
cells = 100000                   # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.4                # 3% per rail at 1.25 times full-load power

[power]
macro_mw.fakeram7_64x256 = 3.0   # each enabled 64x256 macro
macro_mw.fakeram_256x64 = 1.5    # each enabled 256x64 macro

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CORE CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# APB CLOCK
[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# STREAM PORTS
[[timing.port]]
name = ["rx_*", "ack_in_*", "fwd_*", "ack_out_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]

# HOST PORTS
[[timing.port]]
name = ["axi_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

# APB PORTS
[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# SCAN PORTS
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# EVERY PORT IN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_cycles_per_write"
max = 65.0

[[goal]]
figure = "bench_forward_latency_cycles"
max = 10.0

[[goal]]
figure = "bench_ack_relay_cycles"
max = 6.0

# OUTLINE
# A 2:1 core at 47% utilisation of the frozen design's routed cells and macros (30,197 um2),
# with the die margins of the floorplan, comes to 65,807 um2.
[[goal]]
figure = "die_area_um2"
max = 66000.0
