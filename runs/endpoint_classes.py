#!/usr/bin/env python3
"""Failing and near-failing setup endpoints of a sign-off timing run, by class and unit.

python3 runs/endpoint_classes.py STA_TSV [MARGIN_NS]

Reads the per-endpoint setup slacks that the sign-off run writes (timing/MODE/CORNER/sta.tsv)
and counts endpoints below zero and below the margin (default 0.050 ns).
"""
import collections
import re
import sys

MACRO = re.compile(r"u_(ram|rf)/")


def unit(name):
    if "/" not in name:
        return "(port)"
    top = name.split(".")[0].split("/")[0]
    return top.replace("\\", "") if top.startswith(("u_", "g_pair")) else "(top)"


def kind(name):
    if "/" not in name:
        return "port"
    return "macro" if MACRO.search(name.replace("\\", "")) else "register"


def main():
    tsv = sys.argv[1]
    margin = float(sys.argv[2]) if len(sys.argv) > 2 else 0.050
    rows = []
    with open(tsv) as handle:
        for line in handle:
            field = line.rstrip("\n").split("\t")
            if field[:3] != ["slack", "max", "setup"]:
                continue
            if len(field) != 7:
                sys.exit(f"unparsed line: {line.strip()}")
            rows.append((float(field[4]), field[5], field[6]))
    if not rows:
        sys.exit(f"no setup slacks in {tsv}")

    classes = collections.Counter()
    units = collections.Counter()
    ports = collections.Counter()
    ports_near = collections.Counter()
    near = collections.Counter()
    worst = {}
    for slack, end, start in rows:
        label = f"{kind(start)} to {kind(end)}"
        port = re.sub(r"\[\d+\]$", "[*]", start) if kind(start) == "port" else None
        if slack < margin:
            near[label] += 1
            if port:
                ports_near[port] += 1
        if slack < 0:
            classes[label] += 1
            units[(unit(end), label)] += 1
            worst[label] = min(worst.get(label, 0.0), slack)
            if port:
                ports[port] += 1

    failing = sum(classes.values())
    print(f"endpoints timed: {len(rows)}, failing: {failing}, within {margin * 1000:.0f} ps of failing: "
          f"{sum(near.values()) - failing}, worst {min(r[0] for r in rows) * 1000:.1f} ps")
    print()
    print(f"{'class':24s} {'failing':>8s} {'worst ps':>9s} {'< margin':>9s}")
    for label in sorted(set(near) | set(classes)):
        print(f"{label:24s} {classes[label]:8d} {worst.get(label, 0.0) * 1000:9.1f} {near[label]:9d}")
    print()
    print(f"{'input port':28s} {'failing':>8s} {'< margin':>9s}")
    for name, count in sorted(ports_near.items(), key=lambda item: (-ports[item[0]], -item[1])):
        print(f"{name:28s} {ports[name]:8d} {count:9d}")
    print()
    print(f"{'unit of the endpoint':28s} {'class':24s} {'failing':>8s}")
    for (name, label), count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{name:28s} {label:24s} {count:8d}")


if __name__ == "__main__":
    main()
