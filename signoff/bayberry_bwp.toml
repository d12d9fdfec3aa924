include = "signoff/bayberry_bwp.limits.toml"
design = "design.json"

# The constraint audit re-times the routed block with its parasitics for
# each of the 2,676 ports, which took longer than the default time-outs.
patience = 12

[files]
synth = "build/synth/bayberry_bwp.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SRAM macros: the project's own models, and copies of the kit's Liberty without internal and leakage power
# (make views), so that power and IR drop count exactly the specification's figure for each macro.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]
lib = "build/views/fakeregfile_64x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
lib = "build/views/fakeregfile_128x64.lib"

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]
lib = "build/views/fakeram7_256x34.lib"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray", "u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray"]
reason = "Gray-coded pointers of the transmit and receive FIFOs, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_snoop_fifo.push_gray", "u_snoop_fifo.pop_gray"]
reason = "Gray-coded pointers of the snoop response FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_snoop_fifo.held_offer_n"]
reason = "level of the link side that lnk_tx still offers a word taken before a core reset, through a two-flop synchronizer into the quiet timer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request", "u_regs.cfg_acknowledge"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_occ_core.trigger", "u_occ_link.trigger"]
reason = "capture trigger, a scan_clk toggle that each OCC synchronizes into its fast clock"

[[crossing]]
scheme = "qualified"
from = ["u_snoop_fifo.entries"]
reason = "snoop FIFO entries in flops, read on the link side only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.write", "u_cfg_port.address", "u_cfg_port.write_data", "u_regs.cfg_read_data"]
reason = "register access and read data, held stable while the synchronized request or acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous resets: each clears its own domain's two-flop reset synchronizer at once and is released through it; rst_core_n on link_clk and rst_link_n on core_clk clear only the first flop of a two-flop synchronizer whose second flop has no clear, so those copies assert and release on the clock that sees them"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n", "rst_cfg_n"]
modes = ["shift", "capture"]
reason = "with scan_mode high the tester drives each domain reset through the synchronizer's bypass, in step with scan_clk"

# Scan is stitched in the layout, so the synthesized netlist and the RTL are compared with it off.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and the RTL ties the scan outputs low"

[power]
workload = "test=workload"

# Hand-off views, committed for the chip (make handoff-views), against the
# ones built from this layout
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/*.txt"
built = "build/handoff/*.txt"

# Port bits that the interface description fixes
[[allow]]
what = "constant_output"
names = ["fab_rsp_hdr[0]", "fab_rsp_hdr[1]", "fab_rsp_hdr[2]", "fab_rsp_hdr[3]", "fab_rsp_hdr[4]", "fab_rsp_hdr[5]", "fab_rsp_hdr[6]", "fab_rsp_hdr[7]", "fab_rsp_hdr[8]", "fab_rsp_hdr[9]", "fab_rsp_hdr[10]", "fab_rsp_hdr[11]", "fab_rsp_hdr[12]", "fab_rsp_hdr[13]", "fab_rsp_hdr[14]", "fab_rsp_hdr[15]", "fab_rsp_hdr[16]", "fab_rsp_hdr[17]", "fab_rsp_hdr[18]", "fab_rsp_hdr[19]", "fab_rsp_hdr[20]", "fab_rsp_hdr[21]", "fab_rsp_hdr[22]", "fab_rsp_hdr[23]", "fab_rsp_hdr[24]", "fab_rsp_hdr[25]", "fab_rsp_hdr[26]", "fab_rsp_hdr[27]", "fab_rsp_hdr[28]", "fab_rsp_hdr[29]", "fab_rsp_hdr[30]", "fab_rsp_hdr[31]", "fab_rsp_hdr[32]", "fab_rsp_hdr[33]", "fab_rsp_hdr[34]"]
reason = "the response header's bits 34 to 0 are zero by the interface description; the fabric bridge's header format keeps them for later use"

[[allow]]
what = "unread_input"
names = ["fab_snp_hdr[46]", "fab_snp_hdr[47]"]
reason = "the link header has room for the snoop response's reserved bits 45 to 39 only, so bits 47 and 46 are dropped as the interface description states"
