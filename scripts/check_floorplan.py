#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import re
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from open_items import read_open_items, settle  # noqa: E402

BANK_MASTER = "RM_IHPSG13_2P_256x16_c2_bm_bist"
HORIZONTAL_LAYERS = {"Metal3", "Metal5"}
VERTICAL_LAYERS = {"Metal2", "Metal4"}
SIGNAL_LAYERS = HORIZONTAL_LAYERS | VERTICAL_LAYERS
CHECKS = ("utilization", "banks", "pins", "scan", "layers")

# Cells that repair may put into a scan path: buffers, hold delay cells and inverter pairs
REPEATER = r"sg13g2_(buf|dlygate|inv)_?"


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Cell sizes, classes and pin directions."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    cells[name]["pins"][pin] = words[1]
                elif words[0] == "USE" and pin:
                    cells[name]["pins"].setdefault("@use", {})[pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = defaultdict(list)
        self.blockages = []
        self.special_layers = set()
        self.wire_layers = set()
        self.rows = []
        with open(path) as handle:
            text = handle.read()
        self._parse(text)

    def _parse(self, text):
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = int(match.group(1))
        match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) for value in match.groups())
        for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
            self.rows.append((x, y, x + count_x * step_x, y + max(count_y, 1) * max(step_y, 1)))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._nets(self._section(text, "NETS"))
        self._blockages(self._section(text, "BLOCKAGES"))
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+\d", self._section(text, "SPECIALNETS")):
            self.special_layers.add(layer)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s", self._section(text, "NETS")):
            self.wire_layers.add(layer)

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def _components(self, body):
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
            match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if match:
                entry["status"] = match.group(1)
                entry["x"] = int(match.group(2))
                entry["y"] = int(match.group(3))
                entry["orient"] = match.group(4)
            self.components[unescape(words[1])] = entry

    def _pins(self, body):
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            entry = {"layer": None, "x": None, "y": None, "net": None}
            match = re.search(r"\+\s+NET\s+(\S+)", statement)
            if match:
                entry["net"] = unescape(match.group(1))
            shape = (0, 0, 0, 0)
            match = re.search(r"\+\s+LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if match:
                entry["layer"] = match.group(1)
                shape = tuple(int(value) for value in match.groups()[1:])
            match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if match:
                x = int(match.group(2))
                y = int(match.group(3))
                entry["box"] = (x + shape[0], y + shape[1], x + shape[2], y + shape[3])
                entry["x"] = x
                entry["y"] = y
            entry["special"] = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
            self.pins[unescape(words[1])] = entry

    def _nets(self, body):
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = unescape(words[1])
            for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
                self.nets[name].append((unescape(component), unescape(pin)))

    def _blockages(self, body):
        for statement in body.split(";"):
            if "PLACEMENT" not in statement:
                continue
            match = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if not match:
                continue
            component = re.search(r"COMPONENT\s+(\S+)", statement)
            self.blockages.append({
                "rect": tuple(int(value) for value in match.groups()),
                "soft": "SOFT" in statement,
                "component": unescape(component.group(1)) if component else None,
            })


class Checker:
    def __init__(self, design, cells, settings, sync_paths):
        self.design = design
        self.cells = cells
        self.settings = settings
        self.sync_paths = sync_paths
        self.failures = []
        self.lines = []

    def fail(self, check, text):
        self.failures.append("%s: %s" % (check, text))

    def note(self, text):
        self.lines.append(text)

    def um(self, value):
        return value / self.design.units

    def box_of(self, name):
        component = self.design.components[name]
        width, height = self.cells[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = component["x"]
        y = component["y"]
        return (x, y, x + round(width * self.design.units), y + round(height * self.design.units))

    def banks(self):
        return sorted(name for name, component in self.design.components.items()
                      if component["master"] == BANK_MASTER)

    def core_box(self):
        values = [float(value) for value in self.settings["CORE_AREA_RESOLVED"].split()]
        return tuple(round(value * self.design.units) for value in values)

    # Utilization: standard-cell area over the core less the banks
    def check_utilization(self):
        target = float(self.settings.get("TARGET_UTILIZATION", "44"))
        if self.settings.get("STAGE") == "place" and "PLACE_UTILIZATION" in self.settings:
            target = float(self.settings["PLACE_UTILIZATION"])
        x0, y0, x1, y1 = self.core_box()
        core_area = self.um(x1 - x0) * self.um(y1 - y0)
        bank_area = 0.0
        cell_area = 0.0
        for component in self.design.components.values():
            cell = self.cells.get(component["master"])
            if cell is None:
                self.fail("utilization", "no LEF size for %s" % component["master"])
                continue
            width, height = cell["size"]
            if cell["class"] == "BLOCK":
                bank_area += width * height
            elif not re.match(r"sg13g2_(fill|decap)", component["master"]):
                cell_area += width * height
        utilization = 100.0 * cell_area / (core_area - bank_area)
        self.note("utilization %.1f%% (placed standard cells %.0f um2, core %.0f um2, banks %.0f um2), target %.1f%% +/- 2"
                  % (utilization, cell_area, core_area, bank_area, target))
        if abs(utilization - target) > 2.0:
            self.fail("utilization", "%.1f%% is outside %.1f%% +/- 2" % (utilization, target))

    # Banks: 16, in facing pairs with the lower bank mirrored, halos and blockages in place
    def check_banks(self):
        banks = self.banks()
        if len(banks) != 16:
            self.fail("banks", "%d banks of %s, expected 16" % (len(banks), BANK_MASTER))
            return
        columns = defaultdict(list)
        for name in banks:
            component = self.design.components[name]
            if component["status"] != "FIXED":
                self.fail("banks", "%s is %s, not FIXED" % (name, component["status"]))
            columns[component["x"]].append(name)
        if len(columns) != 2:
            self.fail("banks", "banks stand in %d columns, expected 2" % len(columns))
        for x, names in sorted(columns.items()):
            names.sort(key=lambda name: self.design.components[name]["y"])
            for lower, upper in zip(names[0::2], names[1::2]):
                for name, orient in ((lower, "FS"), (upper, "N")):
                    if self.design.components[name]["orient"] != orient:
                        self.fail("banks", "%s has orientation %s, expected %s in its pair"
                                  % (name, self.design.components[name]["orient"], orient))
                channel = self.um(self.box_of(upper)[1] - self.box_of(lower)[3])
                if abs(channel - 60.0) > 1.0:
                    self.fail("banks", "channel between %s and %s is %.2f um, expected 60" % (lower, upper, channel))
            for below, above in zip(names[1::2], names[2::2]):
                gap = self.um(self.box_of(above)[1] - self.box_of(below)[3])
                if abs(gap - 5.0) > 1.0:
                    self.fail("banks", "backs of %s and %s are %.2f um apart, expected 5" % (below, above, gap))
        self._keepouts(banks)

    def _keepouts(self, banks):
        hard = [blockage["rect"] for blockage in self.design.blockages if not blockage["soft"]]
        soft = [blockage["rect"] for blockage in self.design.blockages if blockage["soft"] and not blockage["component"]]
        halos = {blockage["component"] for blockage in self.design.blockages if blockage["component"]}

        def touches(rect, x, y):
            return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]

        for name in banks:
            box = self.box_of(name)
            if name not in halos:
                self.fail("banks", "%s has no halo" % name)
            core = self.core_box()
            for x in (box[0], box[2]):
                for y in (box[1], box[3]):
                    if x in (core[0], core[2]) or y in (core[1], core[3]):
                        continue
                    outside = [rect for rect in hard if touches(rect, x, y)
                               and not (rect[0] >= box[0] and rect[2] <= box[2] and rect[1] >= box[1] and rect[3] <= box[3])]
                    if len(outside) < 2:
                        self.fail("banks", "%s corner (%.1f, %.1f) has no jog blockage" % (name, self.um(x), self.um(y)))
            for row in self.design.rows:
                if row[0] < box[2] and box[0] < row[2] and row[1] < box[3] and box[1] < row[3]:
                    self.fail("banks", "a row runs under %s" % name)
                    break
        columns = defaultdict(list)
        for name in banks:
            columns[self.design.components[name]["x"]].append(name)
        for names in columns.values():
            names.sort(key=lambda name: self.design.components[name]["y"])
            for lower, upper in zip(names[0::2], names[1::2]):
                low = self.box_of(lower)
                high = self.box_of(upper)
                middle = (low[3] + high[1]) // 2
                for x in (low[0], low[2]):
                    if not any(touches(rect, x, middle) for rect in soft):
                        self.fail("banks", "channel mouth at x %.1f between %s and %s has no soft blockage"
                                  % (self.um(x), lower, upper))
        for name, component in self.design.components.items():
            cell = self.cells.get(component["master"])
            if cell is None or cell["class"] == "BLOCK" or component["x"] is None:
                continue
            for bank in banks:
                box = self.box_of(bank)
                if box[0] < component["x"] < box[2] and box[1] < component["y"] < box[3]:
                    self.fail("banks", "%s is placed inside %s" % (name, bank))

    # Pins: tracks west in order, decoded output east, the rest north
    def check_pins(self):
        x0, y0, x1, y1 = self.design.die
        west = []
        for name, pin in sorted(self.design.pins.items()):
            if pin["special"]:
                continue
            if pin["x"] is None:
                self.fail("pins", "%s is not placed" % name)
                continue
            box = pin["box"]
            if box[0] == x0:
                side = "west"
            elif box[2] == x1:
                side = "east"
            elif box[3] == y1:
                side = "north"
            else:
                side = "south" if box[1] == y0 else "inside"
            if name.startswith("trk_"):
                expected = "west"
            elif name.startswith("out_"):
                expected = "east"
            else:
                expected = "north"
            if side != expected:
                self.fail("pins", "%s is on the %s edge, expected %s" % (name, side, expected))
            layers = HORIZONTAL_LAYERS if side in ("west", "east") else VERTICAL_LAYERS
            if pin["layer"] not in layers:
                self.fail("pins", "%s on %s does not suit the %s edge" % (name, pin["layer"], side))
            if name.startswith("trk_") and side == "west":
                west.append((pin["y"], self._track_of(name), name))
        west.sort(reverse=True)
        previous = -1
        seen = set()
        for y, track, name in west:
            if track != previous and track in seen:
                self.fail("pins", "track %d pins are split, %s stands apart" % (track, name))
            if track < previous:
                self.fail("pins", "%s (track %d) lies south of track %d" % (name, track, previous))
            seen.add(track)
            previous = max(previous, track)
        self.note("pins: %d track pins west" % len(west))

    @staticmethod
    def _track_of(name):
        field, bit = re.match(r"trk_(\w+)\[(\d+)\]", name).groups()
        bit = int(bit)
        return {"sym": bit // 8, "qual": bit // 2}.get(field, bit)

    # Scan: eight chains, 0 to 6 on clk and 7 on hclk, balanced, none ending on a first stage
    def check_scan(self):
        pin_net = {}
        for net, members in self.design.nets.items():
            for component, pin in members:
                pin_net[(component, pin)] = net
        for name, pin in self.design.pins.items():
            if pin["net"]:
                pin_net[("PIN", name)] = pin["net"]
        scan_flops = {name for name, component in self.design.components.items()
                      if "SCD" in self.cells.get(component["master"], {}).get("pins", {})}
        in_chains = set()
        lengths = {}
        for index in range(8):
            chain, clocks = self._trace_chain(index, pin_net)
            if chain is None:
                continue
            lengths[index] = len(chain)
            expected = "hclk" if index == 7 else "clk"
            wrong = sorted(name for name, clock in clocks.items() if clock != expected)
            if wrong:
                self.fail("scan", "chain %d has %d flops not on %s, such as %s (%s)"
                          % (index, len(wrong), expected, wrong[0], clocks[wrong[0]]))
            if chain and self._is_first_stage(chain[-1], pin_net):
                self.fail("scan", "chain %d ends on the first stage of a synchronizer, %s" % (index, chain[-1]))
            for name in chain:
                if name in in_chains:
                    self.fail("scan", "%s is in two chains" % name)
                in_chains.add(name)
        missing = scan_flops - in_chains
        if missing:
            self.fail("scan", "%d scan flops in no chain, such as %s" % (len(missing), sorted(missing)[0]))
        core = [lengths[index] for index in range(7) if index in lengths]
        if core and max(core) - min(core) > 1:
            self.fail("scan", "clk chains are not balanced: %s" % core)
        if core and 7 in lengths and lengths[7] > max(core):
            self.fail("scan", "the hclk chain (%d) is longer than the clk chains (%d)" % (lengths[7], max(core)))
        self.note("scan chains: %s" % ", ".join("%d:%d" % item for item in sorted(lengths.items())))

    def _driver_and_loads(self, net):
        driver = None
        loads = []
        for component, pin in self.design.nets.get(net, []):
            if component == "PIN":
                port = self.design.pins.get(pin)
                if port is not None and not pin.startswith("scan_out"):
                    driver = driver or ("PIN", pin)
                else:
                    loads.append((component, pin))
                continue
            direction = self.cells[self.design.components[component]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver = (component, pin)
            else:
                loads.append((component, pin))
        return driver, loads

    def _next_in_chain(self, net, index, pin_net):
        """The next scan flop or the scan output behind a net, through buffers."""
        frontier = [net]
        for _ in range(16):
            following = []
            for current in frontier:
                _, loads = self._driver_and_loads(current)
                for component, pin in loads:
                    if component == "PIN" and pin == "scan_out[%d]" % index:
                        return "PIN"
                    if component != "PIN" and pin == "SCD":
                        return component
                for component, pin in loads:
                    if component != "PIN" and re.match(REPEATER, self.design.components[component]["master"]):
                        following.append(pin_net.get((component, "X")) or pin_net.get((component, "Y")))
            frontier = [item for item in following if item]
            if not frontier:
                return None
        return None

    def _trace_chain(self, index, pin_net):
        net = pin_net.get(("PIN", "scan_in[%d]" % index))
        if net is None:
            self.fail("scan", "scan_in[%d] drives nothing" % index)
            return None, {}
        chain = []
        clocks = {}
        for _ in range(len(self.design.components) + 1):
            component = self._next_in_chain(net, index, pin_net)
            if component == "PIN":
                return chain, clocks
            if component is None:
                self.fail("scan", "chain %d stops after %d flops without reaching scan_out[%d]" % (index, len(chain), index))
                return chain, clocks
            chain.append(component)
            clocks[component] = self._clock_of(component, pin_net)
            net = pin_net.get((component, "Q"))
            if net is None:
                self.fail("scan", "chain %d: %s/Q drives nothing" % (index, component))
                return chain, clocks
        self.fail("scan", "chain %d loops" % index)
        return chain, clocks

    def _clock_of(self, component, pin_net):
        pin = "CLK"
        for _ in range(64):
            net = pin_net.get((component, pin))
            if net is None:
                return "none"
            driver, _ = self._driver_and_loads(net)
            if driver is None:
                return "none"
            if driver[0] == "PIN":
                return driver[1]
            component = driver[0]
            master = self.design.components[component]["master"]
            pins = self.cells[master]["pins"]
            pin = "CLK" if "CLK" in pins and "GCLK" in pins else "A"
            if pin not in pins:
                return master
        return "deep"

    def _is_first_stage(self, name, pin_net):
        for path in self.sync_paths:
            if not name.startswith(path + "."):
                continue
            net = pin_net.get((name, "Q"))
            _, loads = self._driver_and_loads(net) if net else (None, [])
            return any(pin == "D" and component.startswith(path + ".") for component, pin in loads)
        return False

    # Routing layers: signals on Metal2 to Metal5
    def check_layers(self):
        low = self.settings.get("MIN_ROUTING_LAYER")
        high = self.settings.get("MAX_ROUTING_LAYER")
        if low != "Metal2" or high != "Metal5":
            self.fail("layers", "routing layers %s to %s, expected Metal2 to Metal5" % (low, high))
        above = sorted(self.design.wire_layers - SIGNAL_LAYERS - {"Metal1"})
        if above:
            self.fail("layers", "signal wires on %s" % ", ".join(above))
        for name, pin in self.design.pins.items():
            if not pin["special"] and pin["layer"] not in SIGNAL_LAYERS:
                self.fail("layers", "pin %s on %s" % (name, pin["layer"]))
        if "TopMetal2" in self.design.special_layers:
            self.fail("layers", "the grid uses TopMetal2, which belongs to the chip grid")


def resolve_core(settings):
    x0 = float(settings["CORE_X0"])
    y0 = float(settings["CORE_Y0"])
    return "%f %f %f %f" % (x0, y0, x0 + float(settings["CORE_WIDTH"]), y0 + float(settings["CORE_HEIGHT"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", nargs="+", required=True, help="flow/config.mk, then a revision's own settings")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--sync-list", help="synchronizer instances from synthesis")
    parser.add_argument("--only", default=",".join(CHECKS), help="checks to run: " + ",".join(CHECKS))
    parser.add_argument("--stage", default="place")
    parser.add_argument("--place-target", help="placed utilization in percent, in place of PLACE_UTILIZATION")
    parser.add_argument("--pending", help="open-items list (signoff/pending)")
    parser.add_argument("--open-key", help="the key under which that list holds a utilization miss of this layout")
    parser.add_argument("--report")
    args = parser.parse_args()
    items = read_open_items(args.pending) if args.pending else {}

    settings = {}
    for path in args.config:
        settings.update(read_settings(path))
    if args.place_target:
        settings["PLACE_UTILIZATION"] = args.place_target
    settings["CORE_AREA_RESOLVED"] = resolve_core(settings)
    settings["STAGE"] = args.stage
    sync_paths = []
    if args.sync_list:
        with open(args.sync_list) as handle:
            sync_paths = [line.strip() for line in handle if line.strip()]
    checker = Checker(Def(args.def_file), read_lef(args.lef), settings, sync_paths)
    for check in args.only.split(","):
        if check not in CHECKS:
            parser.error("unknown check %s" % check)
        getattr(checker, "check_" + check)()

    # A missed utilization target that the open-items list holds for this layout is reported as
    # open; a failure to measure the utilization always fails.
    def target_miss(failure):
        return failure.startswith("utilization: ") and " is outside " in failure
    failures = [failure for failure in checker.failures if not target_miss(failure)]
    opened = []
    if "utilization" in args.only.split(","):
        misses, opened = settle(args.open_key, items, [f for f in checker.failures if target_miss(f)])
        failures += [miss if miss.startswith("utilization: ") else "utilization: " + miss for miss in misses]
    checker.failures = failures
    checker.lines += opened

    lines = checker.lines + ["FAIL " + failure for failure in checker.failures]
    verdict = "floorplan check (%s, %s): %s" % (
        args.stage, args.only, "%d failures" % len(checker.failures) if checker.failures else "passed")
    lines.append(verdict)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    shown = checker.lines + ["FAIL " + failure for failure in checker.failures[:40]]
    print("\n".join(shown + [verdict]))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
