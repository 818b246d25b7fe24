include = "signoff/carnelian_mot_tall.limits.toml"
design = "build/b0/tall/design.json"
patience = 3

# the tall derivative: stepping B0's RTL at 900 MHz in the tall outline, built in a folder of its own
[files]
synth = "build/b0/tall/synth/carnelian_mot.v"
def = "build/b0/tall/layout/results/6_final.def"
gds = "build/b0/tall/layout/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
reason = "the captured status word, EXCESS_DROP in bit 24 of its reserved part included, has no reset and loads only at a capture, which waits for the fab side to acknowledge the last one, so it is stable whenever the fab side takes it, which the fab side does only on the synchronized request toggle, a core reset included"

# the project's own checks, each with a fault that it must catch
[[fault]]
name = "open_scan_input"
build = "tests/faults/open_scan_input.sh build/b0/tall/layout/results/6_final.v build/b0/tall/layout/results/6_final.v"
command = "make check-scan SCAN_NETLIST=build/b0/tall/layout/results/6_final.v OUTLINE=tall STEPPING=b0"
says = "check-scan: FAIL"
needs = ["build/b0/tall/layout/results/6_final.v", "build/b0/tall/layout/reports/scan_chains.txt"]

[[fault]]
name = "trk_egress_no_reset"
build = "patch -s rtl_b0/trk_egress.sv tests/faults/trk_egress_no_reset.patch"
command = "make check-reset-x OUTLINE=tall STEPPING=b0"
says = "check-reset-x: FAIL"
needs = ["build/b0/tall/synth/carnelian_mot.v"]

[[fault]]
name = "slvt_swap"
build = "tests/faults/slvt_swap.sh build/b0/tall/layout/results/6_final.def build/b0/tall/layout/results/6_final.def"
command = "make check-layout-figures FIGURES_DEF=build/b0/tall/layout/results/6_final.def OUTLINE=tall STEPPING=b0"
says = "check-layout-figures: FAIL"
needs = ["build/b0/tall/layout/results/6_final.def"]

[[fault]]
name = "wide_core"
build = "tests/faults/wide_core.sh build/b0/tall/layout/results/6_final.def build/b0/tall/layout/results/6_final.def"
command = "make check-layout-figures FIGURES_DEF=build/b0/tall/layout/results/6_final.def OUTLINE=tall STEPPING=b0"
says = "check-layout-figures: FAIL"
needs = ["build/b0/tall/layout/results/6_final.def"]

[[fault]]
patch = "tests/faults/core_clk_faster.patch"
command = "make check-focus OUTLINE=tall STEPPING=b0"
says = "check-focus: FAIL"
needs = ["build/b0/tall/layout/results/6_final.odb", "build/b0/tall/layout/results/6_final.spef"]

[[fault]]
name = "swap_gate"
build = "tests/faults/swap_gate.sh build/b0/tall/layout/results/6_final.v build/b0/tall/layout/results/6_final.v"
command = "make check-equivalence-final OUTLINE=tall STEPPING=b0"
says = "check-equivalence-final: FAIL"
needs = ["build/b0/tall/layout/results/6_final.v", "build/b0/tall/synth/carnelian_mot.v", "build/b0/tall/synth/stages/*"]

[[fault]]
name = "pin_layer"
build = "tests/faults/pin_layer.sh build/b0/tall/layout/views/carnelian_mot.lef build/b0/tall/layout/views/carnelian_mot.lef"
command = "make check-pins OUTLINE=tall STEPPING=b0"
says = "check-pins: FAIL"
needs = ["build/b0/tall/layout/views/carnelian_mot.lef"]

[power.sources]
VDD = [
    ["M9", 24.179, 12.665],
    ["M9", 24.179, 18.665],
    ["M9", 24.179, 24.665],
    ["M9", 24.179, 62.665],
    ["M9", 24.179, 68.665],
    ["M9", 24.179, 74.665],
    ["M9", 24.179, 112.665],
    ["M9", 24.179, 118.665],
    ["M9", 24.179, 124.665],
    ["M9", 24.179, 162.665],
    ["M9", 24.179, 168.665],
    ["M9", 24.179, 174.665],
    ["M9", 24.179, 212.665],
    ["M9", 24.179, 218.665],
    ["M9", 24.179, 224.665],
    ["M9", 74.179, 12.665],
    ["M9", 74.179, 18.665],
    ["M9", 74.179, 24.665],
    ["M9", 74.179, 62.665],
    ["M9", 74.179, 68.665],
    ["M9", 74.179, 74.665],
    ["M9", 74.179, 112.665],
    ["M9", 74.179, 118.665],
    ["M9", 74.179, 124.665],
    ["M9", 74.179, 162.665],
    ["M9", 74.179, 168.665],
    ["M9", 74.179, 174.665],
    ["M9", 74.179, 212.665],
    ["M9", 74.179, 218.665],
    ["M9", 74.179, 224.665],
    ["M9", 124.179, 12.665],
    ["M9", 124.179, 18.665],
    ["M9", 124.179, 24.665],
    ["M9", 124.179, 62.665],
    ["M9", 124.179, 68.665],
    ["M9", 124.179, 74.665],
    ["M9", 124.179, 112.665],
    ["M9", 124.179, 118.665],
    ["M9", 124.179, 124.665],
    ["M9", 124.179, 162.665],
    ["M9", 124.179, 168.665],
    ["M9", 124.179, 174.665],
    ["M9", 124.179, 212.665],
    ["M9", 124.179, 218.665],
    ["M9", 124.179, 224.665],
]
VSS = [
    ["M9", 55.429, 37.665],
    ["M9", 55.429, 43.665],
    ["M9", 55.429, 49.665],
    ["M9", 42.929, 37.665],
    ["M9", 42.929, 43.665],
    ["M9", 42.929, 49.665],
    ["M9", 55.429, 87.665],
    ["M9", 55.429, 93.665],
    ["M9", 55.429, 99.665],
    ["M9", 42.929, 87.665],
    ["M9", 42.929, 93.665],
    ["M9", 42.929, 99.665],
    ["M9", 55.429, 137.665],
    ["M9", 55.429, 143.665],
    ["M9", 55.429, 149.665],
    ["M9", 42.929, 137.665],
    ["M9", 42.929, 143.665],
    ["M9", 42.929, 149.665],
    ["M9", 55.429, 187.665],
    ["M9", 55.429, 193.665],
    ["M9", 55.429, 199.665],
    ["M9", 42.929, 187.665],
    ["M9", 42.929, 193.665],
    ["M9", 42.929, 199.665],
    ["M9", 105.429, 37.665],
    ["M9", 105.429, 43.665],
    ["M9", 105.429, 49.665],
    ["M9", 92.929, 37.665],
    ["M9", 92.929, 43.665],
    ["M9", 92.929, 49.665],
    ["M9", 105.429, 87.665],
    ["M9", 105.429, 93.665],
    ["M9", 105.429, 99.665],
    ["M9", 92.929, 87.665],
    ["M9", 92.929, 93.665],
    ["M9", 92.929, 99.665],
    ["M9", 105.429, 137.665],
    ["M9", 105.429, 143.665],
    ["M9", 105.429, 149.665],
    ["M9", 92.929, 137.665],
    ["M9", 92.929, 143.665],
    ["M9", 92.929, 149.665],
    ["M9", 105.429, 187.665],
    ["M9", 105.429, 193.665],
    ["M9", 105.429, 199.665],
    ["M9", 92.929, 187.665],
    ["M9", 92.929, 193.665],
    ["M9", 92.929, 199.665],
    ["M9", 142.929, 37.665],
    ["M9", 142.929, 43.665],
    ["M9", 142.929, 49.665],
    ["M9", 142.929, 87.665],
    ["M9", 142.929, 93.665],
    ["M9", 142.929, 99.665],
    ["M9", 142.929, 137.665],
    ["M9", 142.929, 143.665],
    ["M9", 142.929, 149.665],
    ["M9", 142.929, 187.665],
    ["M9", 142.929, 193.665],
    ["M9", 142.929, 199.665],
]
