# the tall derivative: stepping B0's RTL at 900 MHz in a second SoC's slot, 1:1.6 tall, with the
# detection stream on the south edge, the track stream on the north edge and the AHB-Lite port and
# interrupt on the west edge; every limit is stepping B0's
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling at twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_32x46 = 1.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.033]

# scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# detection stream
# det_ready is held to the input's 440 ps, since the fusion block is adjacent on both paths
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# track stream
# trk_ready comes from the same distant DMA, so it gets the output's 500 ps
[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# ahb-lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# interrupt, beside the ahb-lite pins
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every other port, clocks and core_rst_n included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# throughput of a 64 by 64 frame without contention
[[goal]]
figure = "bench_frame_cycles"
max = 40000

# outline: the same 56% utilization at 1:1.6, a die of 151.740 by 240.246 um at most
[[goal]]
figure = "die_area_um2"
max = 36455

# power of the workload at TT, the SRAMs at their estimated power: no more than stepping B0 may draw
[[goal]]
figure = "power_mw"
max = 29.9
