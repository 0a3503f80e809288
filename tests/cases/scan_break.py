#!/usr/bin/env python3
"""Write a copy of a netlist with one scan chain broken on purpose.

se-low ties the SE pin of the middle flop of a chain low, so that the flop
captures its functional input while the others shift. si-cut ties its SI pin
low, which cuts the chain in two.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list written by the chain trace")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--fault", choices=["se-low", "si-cut"], required=True)
    options = parser.parse_args()

    members = []
    with open(options.chains) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            chain, _, flop = line.split(maxsplit=2)
            if int(chain) == options.chain:
                members.append(flop.rstrip("\n"))
    if not members:
        print(f"chain {options.chain} is not in {options.chains}", file=sys.stderr)
        return 1
    flop = members[len(members) // 2]

    pin = {"se-low": "SE", "si-cut": "SI"}[options.fault]
    with open(options.netlist) as handle:
        text = handle.read()
    instance = re.compile(r"(?<=\s)" + re.escape(flop) + r"(?=\s*\()(?P<body>[^;]*?)\." + pin + r"\((?P<net>[^()]*)\)")
    text, count = instance.subn(lambda match: f"{flop}{match['body']}.{pin}(1'b0)", text)
    if count != 1:
        print(f"{flop}: {count} instances changed, one expected", file=sys.stderr)
        return 1
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"chain {options.chain}: {pin} of {flop} (position {len(members) // 2}) tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
