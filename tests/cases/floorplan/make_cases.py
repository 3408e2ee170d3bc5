#!/usr/bin/env python3
# Floorplan check cases

import copy
import os

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END core
MACRO SDFH_TEST
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END SDFH_TEST
MACRO DFFHQN_TEST
  CLASS CORE ;
  SIZE 0.864 BY 0.27 ;
END DFFHQN_TEST
MACRO BUF_TEST
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END BUF_TEST
MACRO LOGIC_TEST
  CLASS CORE ;
  SIZE 10.8 BY 2.7 ;
END LOGIC_TEST
MACRO TAP_TEST
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAP_TEST
MACRO decode_part
  CLASS BLOCK ;
  SIZE 122.256 BY 179.28 ;
END decode_part
MACRO RAM_TEST
  CLASS BLOCK ;
  SIZE 100.0 BY 95.0 ;
END RAM_TEST
END LIBRARY
"""

TOP_SETTINGS = """# Top case settings

source flow/common/kit.tcl
set macro_halo {1.08 0.54}
set west_pin_span 48
set min_routing_layer M2
set max_routing_layer M7
"""

PART_SETTINGS = """# Partition case settings

source flow/common/kit.tcl
set macro_halo 2.0
set min_routing_layer M2
set max_routing_layer M5
"""


def dbu(value):
    return int(round(value * UNITS))


class Layout:
    def __init__(self, name, die):
        self.name = name
        self.die = die
        self.rows = []
        self.components = []
        self.pins = []
        self.blockages = []
        self.nets = []
        self.special = []
        self.extra = []

    def row(self, x, y, sites):
        self.rows.append((x, y, sites))

    def component(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append([name, master, x, y, orient, status])

    def pin(self, name, direction, layer, x, y, width, height, use="SIGNAL"):
        self.pins.append([name, direction, layer, x, y, width, height, use])

    def net(self, name, *connections):
        self.nets.append([name, list(connections)])

    def find(self, table, name):
        return next(entry for entry in table if entry[0] == name)

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;",
                 f"DIEAREA ( 0 0 ) ( {dbu(self.die[0])} {dbu(self.die[1])} ) ;"]
        for index, (x, y, sites) in enumerate(self.rows):
            lines.append(f"ROW ROW_{index} core {dbu(x)} {dbu(y)} N DO {sites} BY 1 STEP 54 0 ;")
        for layer in ROUTING_LAYERS:
            lines.append(f"TRACKS X 12 DO 100 STEP 48 LAYER {layer} ;")
        lines += self.extra
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, x, y, orient, status in self.components:
            lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        for name, direction, layer, x, y, width, height, use in self.pins:
            half_w, half_h = dbu(width) // 2, dbu(height) // 2
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}")
            lines.append("      + PORT")
            lines.append(f"        + LAYER {layer} ( {-half_w} {-half_h} ) ( {half_w} {half_h} )")
            lines.append(f"        + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
        lines.append("END PINS")
        if self.blockages:
            lines.append(f"BLOCKAGES {len(self.blockages)} ;")
            for layer, box in self.blockages:
                corners = f"RECT ( {dbu(box[0])} {dbu(box[1])} ) ( {dbu(box[2])} {dbu(box[3])} )"
                kind = f"LAYER {layer}" if layer else "PLACEMENT"
                lines.append(f"    - {kind} {corners} ;")
            lines.append("END BLOCKAGES")
        lines.append(f"SPECIALNETS {len(self.special)} ;")
        for name, use, layer, width, start, end in self.special:
            lines.append(f"    - {name} ( * {name} ) + USE {use}")
            lines.append(f"      + ROUTED {layer} {dbu(width)} + SHAPE STRIPE ( {dbu(start[0])} {dbu(start[1])} )"
                         f" ( {dbu(end[0])} {dbu(end[1])} ) ;")
        lines.append("END SPECIALNETS")
        lines.append(f"NETS {len(self.nets)} ;")
        for name, connections in self.nets:
            parts = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
            lines.append(f"    - {name} {parts} + USE SIGNAL ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


# Top baseline
# Partitions of 122.256 x 179.28 um in a 666.576 x 379.08 um box, as the flow
# places them, with one scan flop a chain in the middle channel.

def top_layout():
    die = (666.576, 379.08)
    top = Layout("feeder_top", die)
    middle = die[1] / 2
    notch_x = 399.924
    columns = [4.32 + 133.92 * k for k in range(5)]
    for index, x in enumerate(columns):
        top.component(f"u_dec{index}", "decode_part", x, 4.32, "N", "FIXED")
    for index, x in enumerate(columns[:3]):
        top.component(f"u_dec{index + 5}", "decode_part", x, 195.48, "FS", "FIXED")
    for step in range(4):
        top.row(4.32, 184.68 + 0.27 * step, 7325)
        top.row(notch_x, 184.68 + 0.27 * step, 4858)
    top.row(127.656, 4.32, 180)
    top.row(127.656, 374.49, 180)
    top.component("tap_0", "TAP_TEST", 4.32, 184.68)
    top.component("scan_en_buffer", "BUF_TEST", 20.0, 185.49)
    for chain in range(8):
        top.component(f"chain{chain}_flop", "SDFH_TEST", 30.0 + 10 * chain, 184.95)
        top.net(f"scan_in[{chain}]", ("PIN", f"scan_in[{chain}]"), (f"chain{chain}_flop", "SI"))
        top.net(f"chain{chain}_q", (f"chain{chain}_flop", "QN"), ("PIN", f"scan_out[{chain}]"))
    top.net("scan_en", ("PIN", "scan_en"), ("scan_en_buffer", "A"))
    top.net("scan_en_buffered", ("scan_en_buffer", "Y"),
            *[(f"chain{chain}_flop", "SE") for chain in range(8)])
    top.net("clk", ("PIN", "clk"), *[(f"chain{chain}_flop", "CLK") for chain in range(8)])
    top.pin("clk", "INPUT", "M7", 333.264, 0.3, 0.032, 0.6)
    top.pin("scan_en", "INPUT", "M4", 0.042, middle, 0.084, 0.024)
    top.pin("s_axis_tvalid", "INPUT", "M6", 0.042, middle + 2.0, 0.084, 0.032)
    for chain in range(8):
        top.pin(f"scan_in[{chain}]", "INPUT", "M4", 0.042, middle - 10 + chain, 0.084, 0.024)
        top.pin(f"scan_out[{chain}]", "OUTPUT", "M4", 0.042, middle + 4 + chain, 0.084, 0.024)
    top.pin("tbuf_valid", "OUTPUT", "M5", 401.1, middle - 0.4, 0.024, 0.6)
    top.pin("cpl_ready", "INPUT", "M5", 450.3, middle - 0.4, 0.024, 0.6)
    top.pin("VDD", "INOUT", "M9", 100.0, 300.0, 1.6, 1.6, use="POWER")
    notch = (notch_x, middle, die[0], die[1])
    top.blockages.append((None, notch))
    for layer in ROUTING_LAYERS:
        top.blockages.append((layer, notch))
    top.special.append(("VDD", "POWER", "M9", 1.6, (100.0, 4.32), (100.0, 374.76)))
    return top


# Partition baseline
# One block of macros over 43% of the core, and one scan flop a chain under the north edge.

def part_layout():
    die = (122.256, 179.28)
    part = Layout("decode_part", die)
    for step in range(664):
        part.row(0.0, 0.27 * step, 2264)
    part.component("u_rams", "RAM_TEST", 11.016, 2.16, "N", "FIXED")
    part.component("scan_en_buffer", "BUF_TEST", 50.0, 170.1)
    for chain in range(8):
        part.component(f"chain{chain}_flop", "SDFH_TEST", 20.0 + 10 * chain, 175.23)
        part.net(f"scan_in[{chain}]", ("PIN", f"scan_in[{chain}]"), (f"chain{chain}_flop", "SI"))
        part.net(f"chain{chain}_q", (f"chain{chain}_flop", "QN"), ("PIN", f"scan_out[{chain}]"))
        part.pin(f"scan_in[{chain}]", "INPUT", "M5", 20.004 + 2 * chain, die[1] - 0.2, 0.024, 0.4)
        part.pin(f"scan_out[{chain}]", "OUTPUT", "M5", 60.012 + 2 * chain, die[1] - 0.2, 0.024, 0.4)
    part.net("scan_en", ("PIN", "scan_en"), ("scan_en_buffer", "A"))
    part.net("scan_en_buffered", ("scan_en_buffer", "Y"),
             *[(f"chain{chain}_flop", "SE") for chain in range(8)])
    part.pin("scan_en", "INPUT", "M5", 40.02, die[1] - 0.2, 0.024, 0.4)
    part.pin("clk", "INPUT", "M5", 61.116, die[1] - 0.2, 0.024, 0.4)
    return part


# Faults, one a case

def notch_cell(top):
    top.component("stray_buffer", "BUF_TEST", 500.0, 250.0)


def notch_open_layer(top):
    top.blockages = [b for b in top.blockages if b[0] != "M9"]


def rotated_partition(top):
    top.find(top.components, "u_dec6")[4] = "W"


def tensor_pin_south(top):
    entry = top.find(top.pins, "tbuf_valid")
    entry[4] = 0.3


def wide_channel(top):
    for name in ("u_dec1", "u_dec2", "u_dec3", "u_dec4"):
        top.find(top.components, name)[2] += 1.5


def broken_chain(top):
    top.find(top.components, "chain3_flop")[1] = "DFFHQN_TEST"


def halo_cell(top):
    top.component("close_buffer", "BUF_TEST", 126.5, 100.17)


def high_pin(top):
    top.find(top.pins, "cpl_ready")[2] = "M8"


def dense_band(top):
    for index in range(800):
        top.component(f"band_cell{index}", "DFFHQN_TEST", 401.0 + 0.9 * (index % 290), 184.68 + 0.27 * (index // 290))


def bad_line(top):
    top.extra.append("REGIONZ 1 ;")


def part_dense(part):
    for index in range(160):
        part.component(f"logic_cell{index}", "LOGIC_TEST", 0.5 + 10.8 * (index % 11), 102.06 + 2.7 * (index // 11))


def part_pin_south(part):
    part.find(part.pins, "scan_en")[4] = 0.2


def part_macro_mirrored(part):
    part.find(part.components, "u_rams")[4] = "FS"


def part_aspect(part):
    part.die = (110.0, 179.28)


def part_seven_chains(part):
    part.nets = [net for net in part.nets if net[0] not in ("scan_in[7]", "chain7_q")]


CASES = [
    ("top_good.def", "feeder_top", "top_settings.tcl", None, None, "the baseline, which passes"),
    ("part_good.def", "decode_part", "part_settings.tcl", None, None, "the baseline, which passes"),
    ("top_notch_cell.def", "feeder_top", "top_settings.tcl", notch_cell, "notch",
     "a buffer placed in the notch"),
    ("top_notch_open_layer.def", "feeder_top", "top_settings.tcl", notch_open_layer, "notch obstructions",
     "no M9 obstruction over the notch"),
    ("top_rotated_partition.def", "feeder_top", "top_settings.tcl", rotated_partition, "macro orientation",
     "u_dec6 rotated to R90"),
    ("top_tensor_pin_south.def", "feeder_top", "top_settings.tcl", tensor_pin_south, "pin sides",
     "tbuf_valid on the south edge instead of the notch edge"),
    ("top_wide_channel.def", "feeder_top", "top_settings.tcl", wide_channel, "channels",
     "a 13.2 um channel between u_dec0 and u_dec1"),
    ("top_broken_chain.def", "feeder_top", "top_settings.tcl", broken_chain, "scan chain 3",
     "chain 3 runs through a plain flop"),
    ("top_halo_cell.def", "feeder_top", "top_settings.tcl", halo_cell, "macro halos",
     "a buffer 0.2 um from u_dec0"),
    ("top_high_pin.def", "feeder_top", "top_settings.tcl", high_pin, "signal layers",
     "cpl_ready on M8, above the top's M7"),
    ("top_dense_band.def", "feeder_top", "top_settings.tcl", dense_band, "channel density",
     "800 flops in the band under the notch"),
    ("top_bad_line.def", "feeder_top", "top_settings.tcl", bad_line, "cannot parse",
     "a statement that DEF does not have"),
    ("part_dense.def", "decode_part", "part_settings.tcl", part_dense, "utilization",
     "cells that bring the placed partition to 65%"),
    ("part_pin_south.def", "decode_part", "part_settings.tcl", part_pin_south, "pin sides",
     "scan_en on the south edge"),
    ("part_macro_mirrored.def", "decode_part", "part_settings.tcl", part_macro_mirrored, "macro orientation",
     "a macro in MX"),
    ("part_aspect.def", "decode_part", "part_settings.tcl", part_aspect, "aspect",
     "a die of 110 x 179.28 um, 1.63:1"),
    ("part_seven_chains.def", "decode_part", "part_settings.tcl", part_seven_chains, "scan chains",
     "chain 7 not stitched"),
    ("part_good.def", "decode_part", "part_settings_m6.tcl", None, "routing layer setting",
     "settings that let the partition route on M6"),
    ("part_good.def", "decode_part", "part_settings_command.tcl", None, "cannot parse",
     "settings that run a command, which the check cannot read"),
    ("part_missing.def", "decode_part", "part_settings.tcl", None, "is missing",
     "a DEF that does not exist"),
]


def main():
    with open(os.path.join(HERE, "cells.lef"), "w") as handle:
        handle.write(LEF)
    with open(os.path.join(HERE, "top_settings.tcl"), "w") as handle:
        handle.write(TOP_SETTINGS)
    with open(os.path.join(HERE, "part_settings.tcl"), "w") as handle:
        handle.write(PART_SETTINGS)
    with open(os.path.join(HERE, "part_settings_m6.tcl"), "w") as handle:
        handle.write(PART_SETTINGS.replace("max_routing_layer M5", "max_routing_layer M6"))
    with open(os.path.join(HERE, "part_settings_command.tcl"), "w") as handle:
        handle.write(PART_SETTINGS + "puts \"routing up to $max_routing_layer\"\n")
    baselines = {"feeder_top": top_layout(), "decode_part": part_layout()}
    table = []
    for name, level, settings, fault, expected, note in CASES:
        if fault is not None or name.endswith("_good.def"):
            layout = copy.deepcopy(baselines[level])
            if fault:
                fault(layout)
            with open(os.path.join(HERE, name), "w") as handle:
                handle.write(layout.text())
        table.append(f"{name} | {level} | {settings} | {expected or '-'} | {note}")
        print(f"case {name}: {note}")
    with open(os.path.join(HERE, "cases.txt"), "w") as handle:
        handle.write("# DEF | level | settings | check that must fail, or - | what the case breaks\n")
        handle.write("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
