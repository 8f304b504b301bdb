#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist, traced from each scan_in port to its scan_out."""

import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERT_CELLS = re.compile(r"^sg13g2_inv")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def bits_of(expression, widths):
    """Bit nets of one connection: a net, a bus bit or a whole bus."""
    expression = expression.strip()
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{i}]" for i in range(high, low + step, step)]
    return [expression]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    widths = {}
    instances = []
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout", "wire"):
            match = re.match(r"\w+\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", statement, re.S)
            if match:
                for name in match.group(3).split(","):
                    widths[name.strip().lstrip("\\")] = (int(match.group(1)), int(match.group(2)))
            continue
        if word == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((left.strip().lstrip("\\").strip(), right.strip().lstrip("\\").strip()))
            continue
        if word in KEYWORDS or word.startswith("endmodule"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]*)\s*\)", body):
            if net.strip():
                bits = bits_of(net, widths)
                pins[pin] = bits[0] if len(bits) == 1 else bits
        instances.append((master, name.lstrip("\\"), pins))
    return instances, aliases


def trace(instances, aliases, chain_count):
    loads = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and isinstance(net, str):
                loads.setdefault(net, []).append((master, name, pin, pins))
    for left, right in aliases:
        loads.setdefault(right, []).append(("assign", left, "A", {"X": left}))

    scan_flops = {name for master, name, pins in instances if "SCD" in pins and "SCE" in pins}

    # Next scan inputs behind a net, through buffers and inverters: (flop or port, its Q, parity)
    def successors(net):
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, parity = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current.startswith("scan_out["):
                found.append((current, None, parity))
            for master, name, pin, pins in loads.get(current, []):
                if pin == "SCD":
                    found.append((name, pins.get("Q"), parity))
                elif master == "assign" or PASS_CELLS.match(master):
                    pending.append((pins.get("X"), parity))
                elif INVERT_CELLS.match(master):
                    pending.append((pins.get("Y"), parity ^ 1))
        return found

    chains = []
    problems = []
    seen = set()
    for index in range(chain_count):
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        flops = []
        inversions = 0
        while True:
            steps = successors(net)
            if len(steps) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                names = ", ".join(step[0] for step in steps[:3])
                problems.append(f"chain {index} stops after {where}: {len(steps)} scan inputs behind it ({names})")
                break
            name, out, parity = steps[0]
            inversions ^= parity
            if name == end:
                break
            if out is None:
                problems.append(f"chain {index} ends at {name}" if name.startswith("scan_out[") else f"chain {index} stops at {name}, whose Q is open")
                break
            if name in seen:
                problems.append(f"chain {index} reaches {name} a second time")
                break
            seen.add(name)
            flops.append(name)
            net = out
        chains.append((flops, inversions))
    missing = sorted(scan_flops - seen)
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    return chains, problems, len(scan_flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", help="chain lengths and their first and last flops")
    parser.add_argument("--plusargs", help="lengths as simulator plusargs")
    parser.add_argument("--order", help="every chain's flops, in shift order")
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    chains, problems, flop_count = trace(instances, aliases, args.chains)

    lines = [f"{flop_count} scan flops in {args.netlist}"]
    for index, (flops, inverted) in enumerate(chains):
        first = flops[0] if flops else "-"
        last = flops[-1] if flops else "-"
        lines.append(f"chain {index}: {len(flops)} flops{', inverting' if inverted else ''}, from {first} to {last}")
    lines += [f"FAIL: {problem}" for problem in problems]
    lines.append("scan chains: " + ("broken" if problems else f"{sum(len(f) for f, _ in chains)} flops in {len(chains)} chains"))
    print("\n".join(lines))
    if args.report:
        open(args.report, "w").write("\n".join(lines) + "\n")
    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for index, (flops, inverted) in enumerate(chains):
                out.write(f"+chain_length_{index}={len(flops)}\n+chain_invert_{index}={inverted}\n")
    if args.order:
        with open(args.order, "w") as out:
            for index, (flops, _) in enumerate(chains):
                out.writelines(f"{index} {position} {name}\n" for position, name in enumerate(flops))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
