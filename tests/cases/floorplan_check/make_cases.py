#!/usr/bin/env python3
"""Writes the bad layouts on which the floorplan and scan check must fail.

Each DEF holds only what its fault needs, on the block's outline. The
expected message of each case is in cases.txt. Run it from this folder; the
DEF files it writes are committed with it.
"""

DIE = (298080, 100710)
CORE = (1080, 1080, 297000, 99630)
FIFO = (8360, 28000)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Layout:
    def __init__(self, name):
        self.name = name
        self.components = []
        self.pins = []
        self.nets = {}

    def cell(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append(f"- {escape(name)} {master} + {status} ( {x} {y} ) {orient} ;")

    def pin(self, name, x, edge="south", layer="M5", direction="INPUT"):
        y = 0 if edge == "south" else DIE[1] - 96
        self.pins.append(
            f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"  + LAYER {layer} ( -12 0 ) ( 12 96 ) + PLACED ( {x} {y} ) N ;")
        self.connect(name, ("PIN", name))

    def connect(self, net, *terms):
        self.nets.setdefault(net, {"terms": [], "route": None})["terms"].extend(terms)

    def route(self, net, text):
        self.nets[net]["route"] = text

    def write(self):
        lines = [
            f"# {self.name}: written by make_cases.py",
            "VERSION 5.8 ;",
            'DIVIDERCHAR "/" ;',
            'BUSBITCHARS "[]" ;',
            "DESIGN bayberry_bwp ;",
            "UNITS DISTANCE MICRONS 1000 ;",
            f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
            f"ROW ROW_0 asap7sc7p5t {CORE[0]} {CORE[1]} FS DO 5480 BY 1 STEP 54 0 ;",
            f"ROW ROW_1 asap7sc7p5t {CORE[0]} {CORE[3] - 270} N DO 5480 BY 1 STEP 54 0 ;",
            f"COMPONENTS {len(self.components)} ;",
            *self.components,
            "END COMPONENTS",
            f"PINS {len(self.pins)} ;",
            *self.pins,
            "END PINS",
            f"NETS {len(self.nets)} ;",
        ]
        for net, entry in self.nets.items():
            terms = " ".join(
                f"( PIN {term} )" if kind == "PIN" else f"( {escape(kind)} {term} )"
                for kind, term in entry["terms"])
            route = f"\n  + ROUTED {entry['route']}" if entry["route"] else ""
            lines.append(f"- {net} {terms}{route} ;")
        lines += ["END NETS", "END DESIGN", ""]
        with open(f"{self.name}.def", "w") as out:
            out.write("\n".join(lines))


def fifo_top():
    return CORE[3] - FIFO[1]


def clock_roots(layout):
    """The two OCC muxes and the net that each drives."""
    layout.cell("u_occ_core.u_mux.u_ao", "AO22x2_ASAP7_75t_L", 160000, 30000)
    layout.cell("u_occ_link.u_mux.u_ao", "AO22x2_ASAP7_75t_L", 60000, 30000)
    layout.connect("core_gclk", ("u_occ_core.u_mux.u_ao", "Y"))
    layout.connect("link_gclk", ("u_occ_link.u_mux.u_ao", "Y"))


def chain(layout, index, flops):
    """Stitches the flops, given as (name, clock net), from scan_in to scan_out."""
    layout.pin(f"scan_in[{index}]", 140000 + 400 * index, edge="north")
    layout.pin(f"scan_out[{index}]", 140200 + 400 * index, edge="north", direction="OUTPUT")
    previous = f"scan_in[{index}]"
    for number, (name, clock) in enumerate(flops):
        layout.cell(name, "SDFHx1_ASAP7_75t_R", 150000 + 540 * (number % 200), 40000 + 270 * (number // 200))
        layout.connect(clock, (name, "CLK"))
        layout.connect("scan_en", (name, "SE"))
        layout.connect(previous, (name, "SI"))
        previous = f"{name}_q"
        layout.connect(previous, (name, "QN"))
    layout.connect(previous, ("PIN", f"scan_out[{index}]"))


# a FIFO macro mirrored about the x axis
layout = Layout("macro_mx")
layout.cell("u_tx_fifo.g_slice[0].u_ram.u_macro", "fakeregfile_64x64", 5080, fifo_top() - 28000, "FS", "FIXED")
layout.write()

# a FIFO macro off every core edge
layout = Layout("macro_not_flush")
layout.cell("u_tx_fifo.g_slice[0].u_ram.u_macro", "fakeregfile_64x64", 5080, 30000, "N", "FIXED")
layout.write()

# two FIFO macros 3 um apart, and a buffer in the halo of one
layout = Layout("keepout_channel")
layout.cell("u_tx_fifo.g_slice[0].u_ram.u_macro", "fakeregfile_64x64", 5080, fifo_top(), "N", "FIXED")
layout.cell("u_tx_fifo.g_slice[1].u_ram.u_macro", "fakeregfile_64x64", 5080 + FIFO[0] + 3000, fifo_top(), "N", "FIXED")
layout.cell("stray_buffer", "BUFx2_ASAP7_75t_R", 5080 + FIFO[0] + 540, fifo_top() + 5000)
layout.write()

# a link pin on the north edge
layout = Layout("pin_side")
layout.pin("lnk_tx_data[0]", 20000, edge="north", direction="OUTPUT")
layout.write()

# receive bit 0 west of transmit bit 0
layout = Layout("pin_order")
layout.pin("lnk_tx_data[0]", 20000, direction="OUTPUT")
layout.pin("lnk_rx_data[0]", 10000)
layout.pin("lnk_tx_data[1]", 30000, direction="OUTPUT")
layout.pin("lnk_rx_data[1]", 40000)
layout.write()

# a pin on M8
layout = Layout("pin_layer")
layout.pin("lnk_tx_data[0]", 20000, layer="M8", direction="OUTPUT")
layout.write()

# a gate of inner logic in the link half of the port strip
layout = Layout("strip_stranger")
layout.cell("inner_nand", "NAND2x1_ASAP7_75t_R", 20000, 2160)
layout.write()

# a register of the fabric port in the link half of the strip
layout = Layout("strip_wrong_half")
layout.pin("fab_wdata[0]", 200000)
layout.cell("fab_wdata_q", "SDFHx1_ASAP7_75t_R", 20000, 2160)
layout.connect("fab_wdata[0]", ("fab_wdata_q", "D"))
layout.write()

# a chain through a core flop and a link flop
layout = Layout("chain_two_domains")
clock_roots(layout)
layout.pin("scan_en", 139000, edge="north")
chain(layout, 0, [("core_flop", "core_gclk"), ("link_flop", "link_gclk")])
layout.write()

# a chain of 401 flops
layout = Layout("chain_too_long")
clock_roots(layout)
layout.pin("scan_en", 139000, edge="north")
chain(layout, 0, [(f"core_flop_{n}", "core_gclk") for n in range(401)])
layout.write()

# a chain ending on the first stage of a synchronizer
layout = Layout("chain_ends_on_sync")
clock_roots(layout)
layout.pin("scan_en", 139000, edge="north")
chain(layout, 1, [("link_source", "link_gclk")])
chain(layout, 0, [("core_flop", "core_gclk"), ("core_sync_stage1", "core_gclk")])
layout.connect("link_source_q", ("core_sync_stage1", "D"))
layout.write()

# an OCC control flop on a chain
layout = Layout("chain_occ_flop")
clock_roots(layout)
layout.pin("scan_en", 139000, edge="north")
chain(layout, 0, [("core_flop", "core_gclk"), ("u_occ_core.sel_s1", "core_gclk")])
layout.write()

# a scan flop whose SE pin scan_en never reaches
layout = Layout("scan_enable_open")
clock_roots(layout)
layout.pin("scan_en", 139000, edge="north")
chain(layout, 0, [("core_flop", "core_gclk")])
layout.nets["scan_en"]["terms"] = [("PIN", "scan_en")]
layout.write()

# the outline of the block with one macro in it
layout = Layout("utilization_low")
layout.cell("u_tx_fifo.g_slice[0].u_ram.u_macro", "fakeregfile_64x64", 5080, fifo_top(), "N", "FIXED")
layout.write()

# a signal wire on M8
layout = Layout("wire_on_m8")
layout.cell("driver", "BUFx2_ASAP7_75t_R", 20000, 40000)
layout.cell("load", "BUFx2_ASAP7_75t_R", 60000, 40000)
layout.connect("long_net", ("driver", "Y"), ("load", "A"))
layout.route("long_net", "M8 ( 20000 40000 ) ( 60000 * )")
layout.write()
