# icecap-me, the integer-pel hierarchical motion estimator
# sky130 high-density cells, ss 1.60 V 100 C for setup, ff for hold, 5% OCV
kind = "block"
kit = "sky130hd"
cells = 76000                    # ceiling: twice the planned 38,000 cells

[limits]
ir_drop_pct = 3.0                # per rail, each SRAM taken at 6 mW

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[routing]
top_layer = "met4"               # signals on met1 to met4
top_supply_layer = "met5"        # met5 carries only the power grid

[timing]
max_delay_ns = 13.33             # crossings and asynchronous inputs: one core period

# clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 13.33
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 26.66                # core clock divided by two, edge-aligned
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 39.68                # 25.2 MHz, asynchronous to the core
uncertainty_ns = [0.05, 0.4]

# clocks, scan shift mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# generated clocks in either mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.4]

# port budgets, functional mode
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["mv_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 15.9]
output_ns = [0.0, 15.9]

# port budgets, scan shift mode: tester strobes at 40% of the 50 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads, every mode
[[timing.port]]
name = ["core_clk", "reg_clk", "pix_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# a macroblock row's vectors within two line times of its last pixel, without fabric stalls
[[goal]]
figure = "bench_row_latency_cycles"
max = 4762

# sustained rate: at most 100 core cycles between vectors of one row (80 lanes give 80, 64 give 100)
[[goal]]
figure = "bench_mb_interval_cycles"
max = 100

# outline frozen at RTL freeze: die 2585.20 x 1768.00 um (43.9% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 4570634
