# Kirkwall-AUTH 122.76 MHz speed grade: sign-off limits from the specification
#
# The core clock runs at six times the front end's 20.46 MHz sample clock
# (1 / 122.76 MHz = 8.14598 ns, rounded down). APB, scan shift, corners,
# uncertainty and every port budget are those of the 102.3 MHz grade.

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is about 31,000 standard cells with eight lanes. The ceiling
# is twice that, because synthesis settings alone move the count by half.
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.145
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["pclk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# Port budgets in functional mode, counted from the mean clock arrival.
# Each interface's budget holds in both directions.
[[timing.port]]
name     = ["smp_valid", "smp_i", "smp_q"]
modes    = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name      = ["msg_valid", "msg_data", "msg_last", "msg_ready"]
modes     = ["func"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name      = ["res_valid", "res_data", "res_tag", "res_ready"]
modes     = ["func"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name      = ["irq"]
modes     = ["func"]
output_ns = [0.0, 4.9]

[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 9.0]

# Drivers and loads at every port in every mode
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency
[[goal]]
figure = "bench_pass_cycles"
max    = 20460

[[goal]]
figure = "bench_auth_latency_cycles"
max    = 1000000

[[goal]]
figure = "verify_bound_cycles"
value  = "bench_modmul_cycles * bench_verify_modmuls"
max    = 1000000

# The speed grade runs the six-lane function
[[goal]]
figure = "bench_lanes"
min    = 6
max    = 6

# The outline of the 102.3 MHz grade, so that the speed grade replaces it
# in the chip without a new floorplan: nine SRAMs (1.762 mm2) and the routed
# cells (0.744 mm2) over a 1.5:1 core at 46% utilization, with the pin margin.
[[goal]]
figure = "die_area_um2"
min    = 5490000
max    = 5610000
