#!/usr/bin/env python3
"""Clock record: insertion and skew of every clock at every corner.

Reads the clock report logs that `make clock-report` writes
(CHECKS/clock_MODE_CORNER.log, for func and shift at slow, typical and fast)
and prints a reStructuredText table with one row for each clock and corner:
the earliest and latest arrival at its sinks, the skew, and the worst slew.
The core_clk rows of functional mode also give the insertion as the
specification counts it, from the report's own line. A missing log, a log
without its clock rows or that insertion line, or a row that does not parse
is an error.

    scripts/clock_record.py CHECKS
"""
import re
import sys
from pathlib import Path

CORNERS = (("slow", "ss_100C_1v60"), ("typical", "tt_025C_1v80"), ("fast", "ff_n40C_1v95"))
CLOCKS = {
    "func": ["core_clk"] + [f"phy_rd{d}_clk" for d in range(10)] + ["apb_pclk"],
    "shift": ["scan_clk"],
}
# The core tree's insertion as the specification counts it (from the pin
# driven by a clkbuf_16, without derates), on its own line in each
# functional-mode log.
INSERTION = re.compile(r"^core_clk insertion from the pin driven by (\S+), no derate: ([\d.]+) ns earliest, ([\d.]+) ns latest, (.*)$")
ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+\S+\s+(.*)$")


def read_log(path, clocks):
    if not path.is_file():
        raise SystemExit(f"missing clock report: {path}")
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        # A clock row is the name and its sink count; other lines that start
        # with a clock's name (lockup latches, the stage list) are not rows.
        if len(fields) > 1 and fields[0] in clocks and fields[1].isdigit():
            name = fields[0]
            match = ROW.match(line)
            if not match:
                raise SystemExit(f"{path}: unparsed clock row: {line}")
            found[name] = match.groups()
    missing = [name for name in clocks if name not in found]
    if missing:
        raise SystemExit(f"{path}: no row for {', '.join(missing)}")
    if "core_clk" in clocks:
        lines = [line for line in path.read_text().splitlines() if line.startswith("core_clk insertion")]
        if len(lines) != 1 or not INSERTION.match(lines[0]):
            raise SystemExit(f"{path}: no single parsed line with the core_clk insertion")
        cell, early, late, result = INSERTION.match(lines[0]).groups()
        found["core_clk_insertion"] = (cell.replace("sky130_fd_sc_hd__", ""), early, late, result.strip())
    return found


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    checks = Path(sys.argv[1])
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for head in ("clock", "mode", "corner", "sinks", "arrival (ns)", "skew (ns)", "worst slew (ns)", "report"):
        print(f"   * - {head}" if head == "clock" else f"     - {head}")
    for mode, clocks in CLOCKS.items():
        for corner, corner_name in CORNERS:
            rows = read_log(checks / f"clock_{mode}_{corner}.log", clocks)
            for name in clocks:
                _, sinks, _, early, late, skew, slew, result = rows[name]
                result = result.strip()
                if name == "core_clk":
                    cell, first, last, verdict = rows["core_clk_insertion"]
                    result = (f"{result} in the sign-off view; insertion from the pin driven by a ``{cell}``, "
                              f"without derates, {first} to {last} ns: {verdict}")
                print(f"   * - ``{name}``")
                for cell in (mode, corner_name, sinks, f"{early} to {late}", skew, slew, result):
                    print(f"     - {cell}")


if __name__ == "__main__":
    main()
