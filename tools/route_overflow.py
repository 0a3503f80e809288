#!/usr/bin/env python3
"""Global route overflow left for detailed routing, read from laypnr's log of the global route stage.

The log is read in order. A full route ends with its final congestion
report, whose total must be found. An incremental route reports what overflow
it leaves with GRT-9010 and says nothing when it leaves none. Exit 0 when the last call leaves no overflow, 1 when it leaves some and
2 when the log cannot be read this way.
"""

import re
import sys

TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
EXCEEDED = re.compile(r"GRT-9010\] (\d+) gcell edges? exceeds? the adjusted capacity by (\d+) tracks?")


def fail(text):
    print(f"route overflow: {text}")
    sys.exit(2)


def main():
    if len(sys.argv) != 2:
        fail("usage: route_overflow.py STAGE_LOG")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        fail(f"cannot read the log: {error}")

    # Routes in the order of the log
    # A call echoed by the flow starts a route. A script's own calls are not
    # echoed, but their final congestion report and GRT-9010 lines still show.
    state = None
    routes = 0
    report_open = False
    for number, line in enumerate(lines, 1):
        if line.startswith("global_route"):
            if "-start_incremental" in line:
                continue
            routes += 1
            report_open = False
            state = (0, 0) if "-end_incremental" in line else None
        elif "GRT-9010" in line:
            match = EXCEEDED.search(line)
            if not match:
                fail(f"line {number}: a GRT-9010 line that this check cannot read")
            state = (int(match.group(2)), int(match.group(1)))
            print(f"line {number}: {state[0]} tracks over the adjusted capacity on {state[1]} gcell edges")
        elif "GRT-0096" in line:
            report_open = True
        elif report_open and line.startswith("Total"):
            match = TOTAL.match(line)
            if not match:
                fail(f"line {number}: a congestion total that this check cannot read")
            report_open = False
            tracks = int(match.group(3))
            edges = state[1] if state and state[0] == tracks else None
            state = (tracks, edges)
            print(f"line {number}: the full route's final report totals {tracks} tracks over")
    if not routes:
        fail("the log holds no global_route call")
    if report_open:
        fail("a final congestion report has no total")
    if state is None:
        fail("the last full route has no final congestion report")

    tracks, edges = state
    if tracks:
        where = f" on {edges} gcell edges" if edges else ""
        print(f"route overflow: FAIL, the last global route leaves {tracks} tracks over{where}")
        sys.exit(1)
    print("route overflow: PASS, the last global route leaves no overflow")


if __name__ == "__main__":
    main()
