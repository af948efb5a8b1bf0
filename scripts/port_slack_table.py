#!/usr/bin/env python3
"""Worst slack over each port interface, from a sign-off run's timing tables.

Reads OUT/timing/MODE/CORNER/sta.tsv of one `signoff run` and prints the rows
of the port-budget table in the integration notes: the worst setup slack at
ss_100C_1v60 and the worst hold slack over every corner, with the port and
corner that give them. A missing mode, corner or table is an error, and so is
an interface with no timed path.

    scripts/port_slack_table.py SIGNOFF_OUT
"""
import sys
from pathlib import Path

SLOW = "ss_100C_1v60"
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")

# (row name, mode, direction, port name prefixes)
INTERFACES = (
    ("PHY read slices, in", "func", "in", ("phy_rd",)),
    ("PHY write, out", "func", "out", ("phy_wr",)),
    ("front end, in", "func", "in", ("fe_",)),
    ("front end, out", "func", "out", ("fe_",)),
    ("scheduler, in", "func", "in", ("sch_",)),
    ("scheduler, out", "func", "out", ("sch_",)),
    ("APB, in", "func", "in", ("apb_",)),
    ("APB, out", "func", "out", ("apb_",)),
    ("every port in shift mode, in", "shift", "in", ("",)),
    ("every port in shift mode, out", "shift", "out", ("",)),
)
# Clock, reset and scan ports are no data ports of an interface.
NOT_DATA = ("core_clk", "apb_pclk", "scan_clk", "core_rst_n", "apb_presetn")


def read_slacks(table):
    """Yield (side, kind, slack, endpoint, startpoint) from a sta.tsv."""
    if not table.is_file():
        raise SystemExit(f"missing timing table: {table}")
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise SystemExit(f"{table}:{number}: unparsed slack line: {line!r}")
        _, side, kind, _, slack, endpoint, startpoint = fields
        yield side, kind, float(slack), endpoint, startpoint


def is_port(name):
    return "/" not in name


def matches(port, prefixes):
    base = port.split("[")[0]
    if base in NOT_DATA or base.startswith("phy_rd") and base.endswith("_clk"):
        return False
    return any(port.startswith(prefix) for prefix in prefixes)


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    out = Path(sys.argv[1]) / "timing"
    worst = {}
    for name, mode, direction, prefixes in INTERFACES:
        for corner in CORNERS:
            for side, kind, slack, endpoint, startpoint in read_slacks(out / mode / corner / "sta.tsv"):
                if kind not in ("setup", "hold", "output setup", "output hold"):
                    continue
                port = startpoint if direction == "in" else endpoint
                if not is_port(port) or not matches(port, prefixes):
                    continue
                if direction == "out" and not kind.startswith("output"):
                    continue
                check = "setup" if side == "max" else "hold"
                if check == "setup" and corner != SLOW:
                    continue
                key = (name, check)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, port, corner)
    print("interface | setup slack at ss (ns), port | hold slack (ns), port, corner")
    for name, _, _, _ in INTERFACES:
        for check in ("setup", "hold"):
            if (name, check) not in worst:
                raise SystemExit(f"no {check} path timed for {name}")
        setup = worst[(name, "setup")]
        hold = worst[(name, "hold")]
        print(f"{name} | {setup[0]:.3f}, {setup[1]} | {hold[0]:.3f}, {hold[1]}, {hold[2]}")


if __name__ == "__main__":
    main()
