include = "signoff/lanai_dbf.limits.toml"
design = "build/eco/source/design.json"

[vars]
variant = "base"
eco_def = "build/eco/layout/lanai_dbf.def"

[files]
synth = "build/eco/synth/lanai_dbf.v"
def = "$eco_def"
gds = "build/eco/layout/lanai_dbf.gds"

[frozen]
start = "build/flow/results/asap7/lanai_dbf/$variant/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["_10257_", "_10287_", "eco_not_narrow", "eco_read_bit8_n", "eco_read_bit8_old", "eco_size_low", "eco_size_term", "eco_size_term_n", "eco_write_wide", "net604", "net618", "net619", "net620", "net636", "net927", "net928", "spare_input26_low", "spare_regs0_low", "u_regs._0178_"]
reason = "release 1.3 is a metal-only change on release 1.2's routed database: the listed nets are the ECO's own nets (eco_*), the nets whose pins it moves onto spare cells or to a new driver (the AHB inputs behind their port buffers, the old size term, the ID read, read-data bits 8 and 9), and the two spare groups' tie nets that lose or gain pins; every other wire and via of M1 to M9, every cell, pin and the clock tree stay as release 1.2 left them"

[[mode]]
name = "func"
sdc = ["constraints/lanai_dbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lanai_dbf_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched in the layout flow"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.config_acknowledge", "u_regs.config_ready", "u_regs.status_request", "u_regs.status_acknowledge"]
reason = "levels of the configuration and status handshakes and the core's ready, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "fab_rst_n"]
reason = "asynchronous reset pins, each asserted and released through the reset synchronizer of its own clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.u_sync.sync_out", "u_fab_reset.u_sync.sync_out"]
reason = "each clock's synchronized reset enters the other clock through a reset synchronizer there"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_hold"]
to = ["u_regs.config_settings"]
reason = "configuration held still in fab_clk from the request until the acknowledge returns, and taken in core_clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_hold"]
to = ["u_regs.status_core_ready", "u_regs.status_pictures"]
reason = "status held still in core_clk from the request until the acknowledge returns, and taken in fab_clk on the synchronized request"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the register file tells NONSEQ from SEQ by nothing; only htrans[1] (a transfer) is read"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[7]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register has a field in these bits, which are ignored on write"

[[allow]]
what = "unread_input"
names = ["edge_data[16]", "edge_data[17]", "edge_data[18]", "edge_data[19]", "edge_data[20]", "edge_data[21]", "edge_data[22]", "edge_data[23]", "edge_data[24]", "edge_data[25]", "edge_data[26]", "edge_data[27]", "edge_data[28]", "edge_data[29]", "edge_data[30]", "edge_data[31]"]
reason = "bits 31 to 16 of the edge word are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[7]", "ahb_hrdata[15]"]
reason = "no readable register has a field in these bits, which read 0"
