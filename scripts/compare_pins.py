#!/usr/bin/env python3
"""Pin order and abstract pin shapes of two hand-off folders must be identical."""

import argparse
import re
import sys
from pathlib import Path


def read_pin_order(path):
    rows = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            rows.append(line.split())
    return rows


def read_abstract(path):
    """Outline and, for each pin, its direction, use and port shapes. Antenna figures are left
    out, because they describe the logic behind a pin and may change between revisions."""
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        shapes = []
        for port in re.findall(r"^    PORT\n(.*?)^    END$", pin, re.M | re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, *(float(value) for value in words[1:5])))
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": sorted(shapes),
        }
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def read_model_pins(path):
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', path.read_text(), re.M))


def inside(point, shape):
    x, y = point
    return shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="hand-off folder of the reference revision")
    parser.add_argument("other", type=Path, help="hand-off folder to compare with it")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--order-only", action="store_true",
                        help="compare edge, place in the order and layer of each pin, not positions or the outline")
    args = parser.parse_args()

    lines = []
    failures = 0

    def fail(text):
        nonlocal failures
        failures += 1
        lines.append(f"FAIL: {text}")

    names = (args.reference.name, args.other.name)
    orders = [read_pin_order(folder / "pin_order.txt") for folder in (args.reference, args.other)]
    full_orders = orders
    abstracts = [read_abstract(folder / "ondes_rsd.lef") for folder in (args.reference, args.other)]

    # Pin order, line by line; a derivative in another outline keeps only edge, order and layer
    if args.order_only:
        orders = [[row[:4] for row in order] for order in full_orders]
    for index in range(max(len(order) for order in orders)):
        rows = [order[index] if index < len(order) else None for order in orders]
        if rows[0] != rows[1]:
            shown = [" ".join(row) if row else "nothing" for row in rows]
            fail(f"pin order line {index + 1}: {names[0]} has {shown[0]}, {names[1]} has {shown[1]}")
    if orders[0] == orders[1]:
        lines.append(f"pin order: identical, {len(orders[0])} pins")

    # Outline and pin shapes of the abstracts
    (size, pins), (other_size, other_pins) = abstracts
    if args.order_only:
        for name in sorted(set(pins) ^ set(other_pins)):
            fail(f"{name}: only in {names[0] if name in pins else names[1]}")
        lines.append(f"abstract: outline {size[0]} x {size[1]} um against {other_size[0]} x {other_size[1]} um, "
                     "shapes not compared")
    elif size != other_size:
        fail(f"outline: {names[0]} is {size}, {names[1]} is {other_size}")
    for name in sorted(set(pins) | set(other_pins)) if not args.order_only else []:
        if name not in pins or name not in other_pins:
            fail(f"{name}: only in {names[0] if name in pins else names[1]}")
            continue
        for key in ("direction", "use", "shapes"):
            if pins[name][key] != other_pins[name][key]:
                fail(f"{name} differs in {key}: {names[0]} {pins[name][key]}, {names[1]} {other_pins[name][key]}")
    if not args.order_only and size == other_size and pins == other_pins:
        shapes = sum(len(pin["shapes"]) for pin in pins.values())
        lines.append(f"abstract: identical outline {size[0]} x {size[1]} um, {len(pins)} pins, {shapes} shapes")

    # Each pin of the pin order lies on its pin in the same folder's abstract
    for name, order, (_, own_pins) in zip(names, full_orders, abstracts):
        for edge, index, port, layer, x, y in order:
            shapes = own_pins.get(port, {}).get("shapes", [])
            if not any(shape[0] == layer and inside((float(x), float(y)), shape) for shape in shapes):
                fail(f"{name}: {port} at {x} {y} on {layer} is on no shape of its pin in the abstract")

    # The timing models have the abstract's signal pins
    for name, folder, (_, own_pins) in zip(names, (args.reference, args.other), abstracts):
        signals = {pin for pin, shape in own_pins.items() if shape["use"] not in ("POWER", "GROUND")}
        for model in sorted(folder.glob("ondes_rsd_*.lib")):
            model_pins = read_model_pins(model)
            if model_pins != signals:
                missing = sorted(signals - model_pins)[:5]
                extra = sorted(model_pins - signals)[:5]
                fail(f"{name}: {model.name} pins differ from the abstract's (missing {missing}, extra {extra})")
            else:
                lines.append(f"{name}: {model.name} has the abstract's {len(signals)} signal pins")

    lines.append(f"compare_pins: {names[0]} and {names[1]}: {'FAIL, ' + str(failures) + ' differences' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        args.report.write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
