# Release 1.2: area and power recovery on the routed 1.1 database. The design
# is 1.1's (the 1.0 RTL and bench with the patches in eco/); the layout is the
# stage of eco2/ (make eco2).
include = ["signoff/bayberry_bwp.limits.toml", "signoff/bayberry_bwp_eco2.frozen.toml"]
design = "eco/design.json"

# The constraint audit re-times the routed block with its parasitics for
# each of the 2,676 ports, which took longer than the default time-outs.
patience = 12

[files]
synth = "build/eco/synth/bayberry_bwp.v"
def = "build/eco2/layout/final.def"
gds = "build/eco2/layout/final.gds"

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
from = ["u_cfg_port.request", "u_regs.cfg_acknowledge"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_occ_core.trigger", "u_occ_link.trigger"]
reason = "capture trigger, a scan_clk toggle that each OCC synchronizes into its fast clock"

# scan_mode may change while both fast clocks run, and each OCC takes it
# through a two-flop synchronizer (no reset) on its free-running fast clock
# for the gate enable and the pulse counter clear. Every mode's case analysis
# holds scan_mode constant, as in 1.0, so sign-off's crossing search finds no
# crossing from it, and an entry for it matched nothing and failed (R21).
# make mode-sync-check checks the two synchronizers in the routed netlist.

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
reason = "asynchronous resets, each released through its two-flop reset synchronizer"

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

# The routed 1.1 database is the stage's start: ports, pin shapes, pin order
# and outline stay, and no 1.1 cell moves. The cells that the stage removes
# are hold buffers and shared tie cells; the include lists them.
[frozen]
start = "build/eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The stage's size and power, set from the 1.1 base (R36) before its first
# run. It can remove at most the 7,326 hold buffers and all but one of each
# group of the 1,365 tie cells, and adds only hold repair buffers where a
# removal leaves an endpoint under the margin. Each removal or shared tie
# reroutes one net, and the router disturbs about as many neighbours as in
# 1.1 (14,753 nets for 10,109 cells added and removed). The hold buffers
# take 1.69 mW of the 100.98 mW on the TT workload, and the 1,562 on the
# register-port and output-port paths, with most hold slack, are a fifth of
# them before any shift-mode buffer; the goal is a quarter of 1.69 mW.
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 8700

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 15000

[[goal]]
figure = "power_mw"
max = 100.55

[[goal]]
figure = "cell_area_um2"
max = 12142

[power]
workload = "test=workload"

# Hand-off views, committed for the chip (make eco2-handoff-views), and the
# frozen exceptions (make eco2-frozen), against the ones built from this layout
[[rebuilt]]
committed = "signoff/bayberry_bwp_eco2.frozen.toml"
built = "build/eco2/layout/frozen_except.toml"

[[rebuilt]]
committed = "handoff/*.lef"
built = "build/eco2/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/eco2/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/eco2/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/*.txt"
built = "build/eco2/handoff/*.txt"

# Port bits that the interface description fixes
[[allow]]
what = "constant_output"
names = ["fab_rsp_hdr[0]", "fab_rsp_hdr[1]", "fab_rsp_hdr[2]", "fab_rsp_hdr[3]", "fab_rsp_hdr[4]", "fab_rsp_hdr[5]", "fab_rsp_hdr[6]", "fab_rsp_hdr[7]", "fab_rsp_hdr[8]", "fab_rsp_hdr[9]", "fab_rsp_hdr[10]", "fab_rsp_hdr[11]", "fab_rsp_hdr[12]", "fab_rsp_hdr[13]", "fab_rsp_hdr[14]", "fab_rsp_hdr[15]", "fab_rsp_hdr[16]", "fab_rsp_hdr[17]", "fab_rsp_hdr[18]", "fab_rsp_hdr[19]", "fab_rsp_hdr[20]", "fab_rsp_hdr[21]", "fab_rsp_hdr[22]", "fab_rsp_hdr[23]", "fab_rsp_hdr[24]", "fab_rsp_hdr[25]", "fab_rsp_hdr[26]", "fab_rsp_hdr[27]", "fab_rsp_hdr[28]", "fab_rsp_hdr[29]", "fab_rsp_hdr[30]", "fab_rsp_hdr[31]", "fab_rsp_hdr[32]", "fab_rsp_hdr[33]", "fab_rsp_hdr[34]"]
reason = "the response header's bits 34 to 0 are zero by the interface description; the fabric bridge's header format keeps them for later use"

[[allow]]
what = "unread_input"
names = ["fab_snp_hdr[46]", "fab_snp_hdr[47]"]
reason = "the link header has room for the snoop response's reserved bits 45 to 39 only, so bits 47 and 46 are dropped as the interface description states"
