# stepping B0 of the 1 GHz grade: a new full-mask stepping with revision A1's function, in the same die
# and pins; every limit is the grade's, and the workload's power at TT is held below revision A1's
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling at twice the planned 50,000 cells, as the 900 MHz grade

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_32x46 = 1.0

# functional clocks
# the 1 GHz speed grade: core_clk alone is faster, every other limit is the 900 MHz grade's
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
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

# the same die as the 900 MHz grade, so that the 1 GHz grade fits its slot
[[goal]]
figure = "die_area_um2"
max = 36455

# power of the workload at TT, the SRAMs at their estimated power: stepping B0 recovers at least 1.2 mW
# of the 32.33 mW that revision A1 of this grade draws
[[goal]]
figure = "power_mw"
max = 31.1
