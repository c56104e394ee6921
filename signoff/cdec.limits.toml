# Soure-CDEC sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 standard cells as placed; this is a ceiling
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# main clock: 800 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# register ring: 100 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.300, 0.300]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.300, 0.300]

# port budgets; each covers the port's handshake signal in the other direction too
[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "cdf_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# base-range pass: one context-coded symbol every two cycles, sustained
[[goal]]
figure = "bench_cycles_per_symbol"
max = 2.0

# class swap: write-back and reload of the working CDFs
[[goal]]
figure = "bench_class_swap_cycles"
max = 136

# outline fixed at RTL freeze: 52% starting utilization of the frozen
# synthesis, 3:2 (die 201.042 x 133.920 um)
[[goal]]
figure = "die_area_um2"
min = 26900
max = 26925

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.495
max = 1.505
