include = ["signoff/egr.limits.toml", "signoff/egr.bumps.toml"]
design = "design_ahb.json"
# the timing audit of the routed block ran past 60 minutes at the slow corner
patience = 3

[files]
synth = "build/egr_ahb/synth.v"
def = "build/egr_ahb/6_final.def"
gds = "build/egr_ahb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/egr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egr_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["views/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["dsc_data[30]", "dsc_data[31]", "dsc_data[32]", "dsc_data[33]", "dsc_data[34]", "dsc_data[35]", "dsc_data[36]", "dsc_data[37]", "dsc_data[38]", "dsc_data[39]", "dsc_data[40]", "dsc_data[41]", "dsc_data[42]", "dsc_data[43]", "dsc_data[44]", "dsc_data[45]", "dsc_data[46]", "dsc_data[47]", "dsc_data[48]", "dsc_data[49]", "dsc_data[50]", "dsc_data[51]", "dsc_data[52]", "dsc_data[53]", "dsc_data[54]", "dsc_data[55]", "dsc_data[56]", "dsc_data[57]", "dsc_data[58]", "dsc_data[59]", "dsc_data[60]", "dsc_data[61]", "dsc_data[62]", "dsc_data[63]"]
reason = "the class field (bits 32:30) is read only by the pfc revision's pause logic, and bits 63:33 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite: only htrans[1] tells a transfer (NONSEQ or SEQ) from IDLE or BUSY, which the slave answers alike"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta"]
modes = ["func", "shift"]
reason = "core reset pin, asserted asynchronously, taken by the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst"]
to = ["u_ahb.u_core_rst_sync.meta"]
modes = ["func", "shift"]
reason = "the core's synchronized reset, read by the AHB slave through its own two-flop synchronizer to answer ERROR"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ra_req", "u_regs.ra_ack"]
reason = "request and acknowledge of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.ra_write", "u_ahb.ra_addr", "u_ahb.ra_wdata"]
to = ["u_regs.cmd_write", "u_regs.cmd_addr", "u_regs.cmd_wdata"]
reason = "held by the fabric side while the request is high; the core side loads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ra_rdata"]
to = ["u_ahb.hrdata"]
reason = "held by the core side while the acknowledge is high; the fabric side loads it only after the synchronized acknowledge"

# the change ahb is made on the routed layout with the change share, whose pins, pin order, outline,
# placement and clock tree stay; it adds two cells and removes none
[frozen]
start = "build/egr_share/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# hand-off views kept in the repository, held to the ones that make views writes from this layout
[[rebuilt]]
committed = "views/egr_ahb/egr.lef"
built = "build/egr_ahb/views/egr.lef"

[[rebuilt]]
committed = "views/egr_ahb/egr_*.lib"
built = "build/egr_ahb/views/egr_*.lib"

[[rebuilt]]
committed = "views/egr_ahb/egr_*.sdc"
built = "build/egr_ahb/views/egr_*.sdc"

[[rebuilt]]
committed = "views/egr_ahb/egr_pin_order.tcl"
built = "build/egr_ahb/views/egr_pin_order.tcl"

[[rebuilt]]
committed = "views/egr_ahb/egr_pins.csv"
built = "build/egr_ahb/views/egr_pins.csv"

[[rebuilt]]
committed = "views/egr_ahb/checksums.txt"
built = "build/egr_ahb/views/checksums.txt"
