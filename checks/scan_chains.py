#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
PASS_THROUGH = re.compile(r"^((BUF|HB)\w*_ASAP7_75t_\w+|assign)$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


def statements(text):
    tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S))
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current and current != ["endmodule"]:
        raise NetlistError(f"unterminated statement: {' '.join(current[:6])}")


def net_name(tokens):
    # A single net, a bit of a bus, or anything else (a constant or a concatenation)
    if len(tokens) == 1:
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{tokens[0]}[{tokens[2]}]"
    return None


def read_netlist(path):
    ports = {}
    cells = {}
    modules = 0
    with open(path) as handle:
        text = handle.read()
    for tokens in statements(text):
        if tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword == "module":
            modules += 1
            continue
        if keyword in ("input", "output", "inout"):
            width = 1
            names = tokens[1:]
            if names and names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    ports[name] = (keyword, width)
            continue
        if keyword in ("wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            # A plain net alias passes the scan path like a buffer
            equals = tokens.index("=") if "=" in tokens else -1
            target, source = net_name(tokens[1:equals]), net_name(tokens[equals + 1:])
            if equals < 0 or target is None or source is None:
                raise NetlistError("unparsed assign: " + " ".join(tokens[:8]))
            cells[f"assign {target}"] = ("assign", {"A": source, "Y": target})
            continue
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise NetlistError("unparsed statement: " + " ".join(tokens[:8]))
        master, name = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise NetlistError(f"{name}: connection by position is not traced")
            pin = tokens[position + 1] if position + 1 < len(tokens) else ""
            if position + 2 >= len(tokens) or tokens[position + 2] != "(":
                raise NetlistError(f"{name}: unparsed pin {pin}")
            depth = 1
            end = position + 3
            while depth:
                if end == len(tokens):
                    raise NetlistError(f"{name}: unbalanced parentheses at pin {pin}")
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            pins[pin] = net_name(tokens[position + 3:end - 1])
            position = end
        cells[name] = (master, pins)
    if modules != 1:
        raise NetlistError(f"{modules} modules in the netlist, one flat module expected")
    return ports, cells


def trace(ports, cells):
    # Loads that a scan path can pass: buffer and inverter inputs, and SI pins
    loads = defaultdict(list)
    flops = []
    for name, (master, pins) in cells.items():
        if SCAN_FLOP.match(master):
            flops.append(name)
            if pins.get("SI"):
                loads[pins["SI"]].append(name)
        elif PASS_THROUGH.match(master) or INVERTER.match(master):
            if pins.get("A"):
                loads[pins["A"]].append(name)

    count = ports.get("scan_in", ("input", 0))[1]
    if count == 0 or ports.get("scan_out", ("output", 0))[1] != count:
        raise NetlistError("scan_in and scan_out must be buses of the same width")
    outputs = {f"scan_out[{bit}]": bit for bit in range(count)}

    chains = []
    faults = []
    owner = {}
    for chain in range(count):
        net = f"scan_in[{chain}]"
        inverted = 0
        members = []
        while True:
            # Follow buffers and inverters to the next SI pin or scan_out
            targets = []
            queue = [(net, 0)]
            seen = set()
            while queue:
                current, parity = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in outputs:
                    targets.append(("port", current, parity))
                for load in loads.get(current, []):
                    master, pins = cells[load]
                    if SCAN_FLOP.match(master):
                        targets.append(("flop", load, parity))
                    elif pins.get("Y"):
                        queue.append((pins["Y"], parity ^ bool(INVERTER.match(master))))
            if len(targets) != 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                reached = ", ".join(target[1] for target in targets) or "nothing"
                faults.append(f"chain {chain}: after {where} the scan path reaches {reached}")
                break
            kind, target, parity = targets[0]
            inverted ^= parity
            if kind == "port":
                if outputs[target] != chain:
                    faults.append(f"chain {chain}: ends at {target}")
                break
            if target in owner:
                faults.append(f"chain {chain}: {target} is already in chain {owner[target]}")
                break
            owner[target] = chain
            members.append(target)
            net = cells[target][1].get("QN")
            inverted ^= 1
            if not net:
                faults.append(f"chain {chain}: {target} drives no net from QN")
                break
        if not members:
            faults.append(f"chain {chain}: holds no flop")
        chains.append((chain, len(members), inverted, members))

    missing = [flop for flop in flops if flop not in owner]
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, the first is {missing[0]}")
    return chains, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--list", required=True, help="chain list to write, one flop a line")
    parser.add_argument("--args", required=True, help="simulator arguments to write, one plusarg per chain")
    options = parser.parse_args()

    try:
        ports, cells = read_netlist(options.netlist)
        chains, faults = trace(ports, cells)
    except (OSError, NetlistError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    with open(options.list, "w") as handle:
        for chain, length, inverted, members in chains:
            handle.write(f"# chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}\n")
        handle.write("# chain position flop, from scan_in\n")
        for chain, _, _, members in chains:
            for position, flop in enumerate(members):
                handle.write(f"{chain} {position} {flop}\n")
    with open(options.args, "w") as handle:
        for chain, length, inverted, members in chains:
            handle.write(f"+length{chain}={length} +inverted{chain}={inverted}\n")

    for chain, length, inverted, _ in chains:
        print(f"chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}")
    for fault in faults:
        print(f"FAULT: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
