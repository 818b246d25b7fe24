include = "signoff/carnelian_mot.limits.toml"
design = "build/a1/design.json"
patience = 3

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
reason = "the hold register changes only while no request is outstanding, and the shadow loads it only on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.word", "u_status_sync.word_reserved", "u_status_sync.word_error"]
reason = "the core holds the captured status word, EXCESS_DROP in bit 24 of its reserved part included, until the fab side acknowledges it, and the fab side takes it only on the synchronized request toggle"
