#!/usr/bin/env python3
"""Good and bad placed DEF cases for the floorplan check."""

import os

UNITS = 1000
CORE_X0, CORE_Y0 = 10.08, 11.34
CORE_WIDTH, CORE_HEIGHT = 1538.88, 1924.02
DIE = (0.0, 0.0, 2 * CORE_X0 + CORE_WIDTH, 2 * CORE_Y0 + CORE_HEIGHT)
BANK = "RM_IHPSG13_2P_256x16_c2_bm_bist"
BANK_WIDTH, BANK_HEIGHT = 419.95, 136.97
FLOP = "sg13g2_sdfrbpq_1"

PORTS = (
    [("trk_sym[%d]" % bit, "INPUT") for bit in range(256)]
    + [("trk_%s[%d]" % (name, bit), "INPUT") for name in ("valid", "dropout", "dss") for bit in range(32)]
    + [("trk_qual[%d]" % bit, "INPUT") for bit in range(64)]
    + [(name, "OUTPUT") for name in ("out_valid", "out_first", "out_last", "out_uncorr", "out_ranked")]
    + [("out_data[%d]" % bit, "OUTPUT") for bit in range(64)]
    + [("out_tag[%d]" % bit, "OUTPUT") for bit in range(20)]
    + [("out_ncorr[%d]" % bit, "OUTPUT") for bit in range(4)]
    + [("out_nerase[%d]" % bit, "OUTPUT") for bit in range(7)]
    + [(name, "INPUT") for name in ("hsel", "hwrite", "hready", "scan_en", "test_mode", "clk", "rst_n", "hclk", "hresetn")]
    + [("haddr[%d]" % bit, "INPUT") for bit in range(12)]
    + [("htrans[%d]" % bit, "INPUT") for bit in range(2)]
    + [("hsize[%d]" % bit, "INPUT") for bit in range(3)]
    + [("hwdata[%d]" % bit, "INPUT") for bit in range(32)]
    + [(name, "OUTPUT") for name in ("hreadyout", "hresp", "irq")]
    + [("hrdata[%d]" % bit, "OUTPUT") for bit in range(32)]
    + [("scan_in[%d]" % bit, "INPUT") for bit in range(8)]
    + [("scan_out[%d]" % bit, "OUTPUT") for bit in range(8)]
)


def dbu(value):
    return int(round(value * UNITS))


def track_rank(name):
    field, bit = name[4:].rstrip("]").split("[")
    bit = int(bit)
    if field == "sym":
        return bit // 8, 7 - bit % 8
    if field == "qual":
        return bit // 2, 11 - bit % 2
    return bit, {"valid": 8, "dropout": 9, "dss": 12}[field]


def pin_places(misplaced):
    """Port name to (layer, x, y) of the pin's centre on its edge."""
    places = {}
    width, height = DIE[2], DIE[3]
    tracks = sorted((track_rank(name), name) for name, _ in PORTS if name.startswith("trk_"))
    for index, (_, name) in enumerate(tracks):
        places[name] = ("Metal3", 0.6, height - 2.0 - index * 4.2)
    east = [name for name, _ in PORTS if name.startswith("out_")]
    for index, name in enumerate(east):
        places[name] = ("Metal3", width - 0.6, 600.0 + index * 2.52)
    north = [name for name, _ in PORTS if not name.startswith(("trk_", "out_"))]
    for index, name in enumerate(north):
        places[name] = ("Metal2", 120.0 + index * 3.84, height - 0.6)
    if misplaced:
        places["out_valid"] = ("Metal3", 0.6, 20.0)
    return places


def bank_places(rotated):
    """Bank index to (x, y, orientation) of its lower-left corner, as flow/macros.tcl places them."""
    pair_pitch = 2 * BANK_HEIGHT + 60.0 + 5.0
    places = {}
    for index in range(16):
        pair = index // 2
        level = 3 - pair // 2
        x = CORE_X0 + (220.0, 670.0)[pair % 2]
        y = CORE_Y0 + level * pair_pitch
        orient = "FS"
        if index % 2:
            orient = "N"
            y += BANK_HEIGHT + 60.0
        if rotated and index == 5:
            orient = "FS"
        places[index] = (x, y, orient)
    return places


def blockages(banks):
    lines = []
    core = (CORE_X0, CORE_Y0, CORE_X0 + CORE_WIDTH, CORE_Y0 + CORE_HEIGHT)

    def rect(x0, y0, x1, y1):
        x0, x1 = max(min(x0, x1), core[0]), min(max(x0, x1), core[2])
        y0, y1 = max(min(y0, y1), core[1]), min(max(y0, y1), core[3])
        return "RECT ( %d %d ) ( %d %d )" % (dbu(x0), dbu(y0), dbu(x1), dbu(y1))

    for index, (x, y, _) in sorted(banks.items()):
        name = "u_bank_%d/u_ram" % index
        lines.append("    - PLACEMENT + SOFT + COMPONENT %s %s ;" % (name, rect(x - 5, y - 5, x + BANK_WIDTH + 5, y + BANK_HEIGHT + 5)))
        for cx, dx in ((x, -1), (x + BANK_WIDTH, 1)):
            for cy, dy in ((y, -1), (y + BANK_HEIGHT, 1)):
                lines.append("    - PLACEMENT %s ;" % rect(cx, cy, cx + dx * 16, cy + dy * 8))
                lines.append("    - PLACEMENT %s ;" % rect(cx, cy, cx + dx * 8, cy + dy * 16))
    for index in range(0, 16, 2):
        x, y, _ = banks[index]
        low_top = y + BANK_HEIGHT
        high_bottom = banks[index + 1][1]
        for mouth in (x, x + BANK_WIDTH):
            lines.append("    - PLACEMENT + SOFT %s ;" % rect(mouth - 20, low_top, mouth + 20, high_bottom))
    return lines


def write(path, rotated, misplaced, crossed):
    banks = bank_places(rotated)
    pins = pin_places(misplaced)
    components = []
    for index, (x, y, orient) in sorted(banks.items()):
        components.append("    - u_bank_%d/u_ram %s + FIXED ( %d %d ) %s ;" % (index, BANK, dbu(x), dbu(y), orient))
    flops = []
    for chain in range(8):
        for stage in range(2):
            name = "chain%d_flop%d" % (chain, stage)
            flops.append((chain, stage, name))
            components.append("    - %s %s + PLACED ( %d %d ) N ;" % (name, FLOP, dbu(30.0 + 40 * chain + 10 * stage), dbu(1800.0)))

    nets = {}
    for chain in range(8):
        members = [name for link, _, name in flops if link == chain]
        nets["scan_in[%d]" % chain] = [("PIN", "scan_in[%d]" % chain), (members[0], "SCD")]
        nets["chain%d_q0" % chain] = [(members[0], "Q"), (members[1], "SCD")]
        nets["chain%d_q1" % chain] = [(members[1], "Q"), ("PIN", "scan_out[%d]" % chain)]
    core_clocked = [(name, "CLK") for chain, _, name in flops if chain < 7]
    fabric_clocked = [(name, "CLK") for chain, _, name in flops if chain == 7]
    if crossed:
        moved = ("chain3_flop1", "CLK")
        core_clocked.remove(moved)
        fabric_clocked.append(moved)
    nets["clk"] = [("PIN", "clk")] + core_clocked
    nets["hclk"] = [("PIN", "hclk")] + fabric_clocked
    nets["scan_en"] = [("PIN", "scan_en")] + [(name, "SCE") for _, _, name in flops]
    port_net = {}
    for net, members in nets.items():
        for component, pin in members:
            if component == "PIN":
                port_net[pin] = net

    out = []
    out.append("VERSION 5.8 ;")
    out.append("DIVIDERCHAR \"/\" ;")
    out.append("BUSBITCHARS \"[]\" ;")
    out.append("DESIGN ondes_rsd ;")
    out.append("UNITS DISTANCE MICRONS %d ;" % UNITS)
    out.append("DIEAREA ( 0 0 ) ( %d %d ) ;" % (dbu(DIE[2]), dbu(DIE[3])))
    out.append("COMPONENTS %d ;" % len(components))
    out.extend(components)
    out.append("END COMPONENTS")
    out.append("PINS %d ;" % len(PORTS))
    for name, direction in PORTS:
        layer, x, y = pins[name]
        net = port_net.get(name, name)
        shape = "( -600 -150 ) ( 600 150 )" if layer == "Metal3" else "( -150 -600 ) ( 150 600 )"
        out.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, net, direction))
        out.append("      + PORT + LAYER %s %s + FIXED ( %d %d ) N ;" % (layer, shape, dbu(x), dbu(y)))
    out.append("END PINS")
    lines = blockages(banks)
    out.append("BLOCKAGES %d ;" % len(lines))
    out.extend(lines)
    out.append("END BLOCKAGES")
    net_lines = []
    for name, direction in PORTS:
        if name not in port_net:
            net_lines.append("    - %s ( PIN %s ) ;" % (name, name))
    for net, members in nets.items():
        net_lines.append("    - %s %s ;" % (net, " ".join("( %s %s )" % member for member in members)))
    out.append("NETS %d ;" % len(net_lines))
    out.extend(net_lines)
    out.append("END NETS")
    out.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("# Generated by tests/cases/floorplan/make_cases.py; do not edit.\n")
        handle.write("\n".join(out) + "\n")


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    write(os.path.join(here, "good.def"), rotated=False, misplaced=False, crossed=False)
    write(os.path.join(here, "bad.def"), rotated=True, misplaced=True, crossed=True)


if __name__ == "__main__":
    main()
