include = "signoff/carnelian_mot_1ghz.limits.toml"
design = "build/1ghz/design.json"
patience = 3

# the 1 GHz speed grade: the same RTL and die as the 900 MHz grade, built with its own grade file
[files]
synth = "build/1ghz/synth/carnelian_mot.v"
def = "build/1ghz/layout/results/6_final.def"
gds = "build/1ghz/layout/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "1ghz" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan, so the RTL's scan outputs are tied low"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every register is a word at a word address and every transfer acts as a word transfer, so the byte offset and the size are not decoded; htrans bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 23"

[[allow]]
what = "unread_input"
names = ["det_data[46]", "det_data[47]", "det_data[48]", "det_data[49]", "det_data[50]", "det_data[51]", "det_data[52]", "det_data[53]", "det_data[54]", "det_data[55]", "det_data[56]", "det_data[57]", "det_data[58]", "det_data[59]", "det_data[60]", "det_data[61]", "det_data[62]"]
reason = "bits 62 to 46 of a detection word are ignored by the interface"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset_fab.stage1", "u_core_reset_fab.stage2"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_fab_reset_core.stage1", "u_fab_reset_core.stage2"]
modes = ["func"]
reason = "the fabric reset is synchronous to fab_clk and asserts the core side's copy of it through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.ack_toggle", "u_cfg_sync.request_toggle", "u_status_sync.ack_toggle", "u_status_sync.clear_toggle", "u_status_sync.request_toggle"]
reason = "toggle handshakes of the configuration transfer, the status transfer and the status clear, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.hold"]
to = ["u_cfg_sync.shadow"]
reason = "the hold register has no reset and loads only while no request is outstanding, so it is stable whenever the shadow loads it, which the shadow does only on the synchronized request toggle, a fab reset included"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.word", "u_status_sync.word_reserved", "u_status_sync.word_error"]
reason = "the captured status word has no reset and loads only at a capture, which waits for the fab side to acknowledge the last one, so it is stable whenever the fab side takes it, which the fab side does only on the synchronized request toggle, a core reset included"

# the project's own checks, each with a fault that it must catch
[[fault]]
name = "open_scan_input"
build = "tests/faults/open_scan_input.sh build/1ghz/layout/results/6_final.v build/1ghz/layout/results/6_final.v"
command = "make check-scan SCAN_NETLIST=build/1ghz/layout/results/6_final.v GRADE=1ghz"
says = "check-scan: FAIL"
needs = ["build/1ghz/layout/results/6_final.v", "build/1ghz/layout/reports/scan_chains.txt"]

[[fault]]
patch = "tests/faults/trk_egress_no_reset.patch"
command = "make check-reset-x GRADE=1ghz"
says = "check-reset-x: FAIL"
needs = ["build/1ghz/synth/carnelian_mot.v"]

[[fault]]
name = "slvt_swap"
build = "tests/faults/slvt_swap.sh build/1ghz/layout/results/6_final.def build/1ghz/layout/results/6_final.def"
command = "make check-layout-figures FIGURES_DEF=build/1ghz/layout/results/6_final.def GRADE=1ghz"
says = "check-layout-figures: FAIL"
needs = ["build/1ghz/layout/results/6_final.def"]

[[fault]]
name = "wide_core"
build = "tests/faults/wide_core.sh build/1ghz/layout/results/6_final.def build/1ghz/layout/results/6_final.def"
command = "make check-layout-figures FIGURES_DEF=build/1ghz/layout/results/6_final.def GRADE=1ghz"
says = "check-layout-figures: FAIL"
needs = ["build/1ghz/layout/results/6_final.def"]

[[fault]]
patch = "tests/faults/core_clk_faster.patch"
command = "make check-focus GRADE=1ghz"
says = "check-focus: FAIL"
needs = ["build/1ghz/layout/results/6_final.odb", "build/1ghz/layout/results/6_final.spef"]

[[fault]]
name = "swap_gate"
build = "tests/faults/swap_gate.sh build/1ghz/layout/results/6_final.v build/1ghz/layout/results/6_final.v"
command = "make check-equivalence-final GRADE=1ghz"
says = "check-equivalence-final: FAIL"
needs = ["build/1ghz/layout/results/6_final.v", "build/1ghz/synth/carnelian_mot.v", "build/1ghz/synth/stages/*"]

[[fault]]
name = "move_pin"
build = "tests/faults/move_pin.sh build/1ghz/layout/views/carnelian_mot.lef build/1ghz/layout/views/carnelian_mot.lef"
command = "make check-pins GRADE=1ghz"
says = "check-pins: FAIL"
needs = ["build/1ghz/layout/views/carnelian_mot.lef", "build/layout/views/carnelian_mot.lef"]

[power.sources]
VDD = [
    ["M9", 18.027, 19.060],
    ["M9", 18.027, 25.060],
    ["M9", 18.027, 31.060],
    ["M9", 18.027, 69.060],
    ["M9", 18.027, 75.060],
    ["M9", 18.027, 81.060],
    ["M9", 18.027, 119.060],
    ["M9", 18.027, 125.060],
    ["M9", 18.027, 131.060],
    ["M9", 68.027, 19.060],
    ["M9", 68.027, 25.060],
    ["M9", 68.027, 31.060],
    ["M9", 68.027, 69.060],
    ["M9", 68.027, 75.060],
    ["M9", 68.027, 81.060],
    ["M9", 68.027, 119.060],
    ["M9", 68.027, 125.060],
    ["M9", 68.027, 131.060],
    ["M9", 118.027, 19.060],
    ["M9", 118.027, 25.060],
    ["M9", 118.027, 31.060],
    ["M9", 118.027, 69.060],
    ["M9", 118.027, 75.060],
    ["M9", 118.027, 81.060],
    ["M9", 118.027, 119.060],
    ["M9", 118.027, 125.060],
    ["M9", 118.027, 131.060],
    ["M9", 168.027, 19.060],
    ["M9", 168.027, 25.060],
    ["M9", 168.027, 31.060],
    ["M9", 168.027, 69.060],
    ["M9", 168.027, 75.060],
    ["M9", 168.027, 81.060],
    ["M9", 168.027, 119.060],
    ["M9", 168.027, 125.060],
    ["M9", 168.027, 131.060],
    ["M9", 218.027, 19.060],
    ["M9", 218.027, 25.060],
    ["M9", 218.027, 31.060],
    ["M9", 218.027, 69.060],
    ["M9", 218.027, 75.060],
    ["M9", 218.027, 81.060],
    ["M9", 218.027, 119.060],
    ["M9", 218.027, 125.060],
    ["M9", 218.027, 131.060],
]
VSS = [
    ["M9", 49.277, 6.060],
    ["M9", 36.777, 6.060],
    ["M9", 49.277, 44.060],
    ["M9", 49.277, 50.060],
    ["M9", 49.277, 56.060],
    ["M9", 36.777, 44.060],
    ["M9", 36.777, 50.060],
    ["M9", 36.777, 56.060],
    ["M9", 49.277, 94.060],
    ["M9", 49.277, 100.060],
    ["M9", 49.277, 106.060],
    ["M9", 36.777, 94.060],
    ["M9", 36.777, 100.060],
    ["M9", 36.777, 106.060],
    ["M9", 49.277, 144.060],
    ["M9", 36.777, 144.060],
    ["M9", 99.277, 6.060],
    ["M9", 86.777, 6.060],
    ["M9", 99.277, 44.060],
    ["M9", 99.277, 50.060],
    ["M9", 99.277, 56.060],
    ["M9", 86.777, 44.060],
    ["M9", 86.777, 50.060],
    ["M9", 86.777, 56.060],
    ["M9", 99.277, 94.060],
    ["M9", 99.277, 100.060],
    ["M9", 99.277, 106.060],
    ["M9", 86.777, 94.060],
    ["M9", 86.777, 100.060],
    ["M9", 86.777, 106.060],
    ["M9", 99.277, 144.060],
    ["M9", 86.777, 144.060],
    ["M9", 149.277, 6.060],
    ["M9", 136.777, 6.060],
    ["M9", 149.277, 44.060],
    ["M9", 149.277, 50.060],
    ["M9", 149.277, 56.060],
    ["M9", 136.777, 44.060],
    ["M9", 136.777, 50.060],
    ["M9", 136.777, 56.060],
    ["M9", 149.277, 94.060],
    ["M9", 149.277, 100.060],
    ["M9", 149.277, 106.060],
    ["M9", 136.777, 94.060],
    ["M9", 136.777, 100.060],
    ["M9", 136.777, 106.060],
    ["M9", 149.277, 144.060],
    ["M9", 136.777, 144.060],
    ["M9", 199.277, 6.060],
    ["M9", 186.777, 6.060],
    ["M9", 199.277, 44.060],
    ["M9", 199.277, 50.060],
    ["M9", 199.277, 56.060],
    ["M9", 186.777, 44.060],
    ["M9", 186.777, 50.060],
    ["M9", 186.777, 56.060],
    ["M9", 199.277, 94.060],
    ["M9", 199.277, 100.060],
    ["M9", 199.277, 106.060],
    ["M9", 186.777, 94.060],
    ["M9", 186.777, 100.060],
    ["M9", 186.777, 106.060],
    ["M9", 199.277, 144.060],
    ["M9", 186.777, 144.060],
]
