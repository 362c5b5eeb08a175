#!/usr/bin/env python3
# ==============================================================================
# pnr_summary.py    Timing and utilization summary of a full placement
# ==============================================================================
"""Reads the nextpnr-ecp5 log and JSON report of one placement and routing
run and prints the figures kept in runs/: utilization, achieved frequency
of every clock against its own requirement, hold, the worst paths and the
routed delays between clock domains. Exits 1 when a clock misses its
requirement, a hold violation is reported or a required clock is missing
from the report, and 2 when a figure cannot be read, so an unparsed report
is never a pass."""

import json
import re
import sys

# Required frequency of every clock net of hub_top, in MHz
REQUIRED = {
    "clk_bx": 40.0,
    "clk_link": 160.0,
    "clk_core": 80.0,
    "core_switch.timing_clock": 80.0,
    "core_switch.local_clock": 80.0,
    "clk_eth": 125.0,
    "clk_eth_90": 125.0,
    "clk_ctrl": 62.5,
    "clk_osc": 25.0,
    "ttc_clk_p": 40.0,
    "rgmii_rxc[0]": 125.0,
    "rgmii_rxc[1]": 125.0,
    "rgmii_rxc[2]": 125.0,
    "rgmii_rxc[3]": 125.0,
}

RESOURCES = ("TRELLIS_SLICE", "TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "TRELLIS_IO", "DCCA",
             "IOLOGIC", "SIOLOGIC")


def clock_key(name):
    name = name.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    for key in REQUIRED:
        if name == key or name.endswith("." + key) or name.endswith("$" + key):
            return key
    return None


def main():
    if len(sys.argv) != 3:
        print("usage: pnr_summary.py NEXTPNR.log REPORT.json")
        return 2
    try:
        log = open(sys.argv[1]).read()
    except OSError as error:
        print(f"pnr_summary: cannot read the log: {error}")
        return 2
    if "Max frequency for clock" not in log:
        print("pnr_summary: the log has no timing analysis")
        return 2

    # nextpnr writes no report when it stops on a timing failure, so the
    # figures then come from the last analysis in the log.
    status = 0
    try:
        report = json.load(open(sys.argv[2]))
    except (OSError, ValueError):
        print("pnr_summary: no JSON report, figures taken from the log")
        status = 1
        report = {"fmax": {}, "utilization": {}}
        for name, achieved in re.findall(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz", log):
            report["fmax"][name] = {"achieved": float(achieved)}
        for name, used, available in re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", log):
            report["utilization"][name] = {"used": int(used), "available": int(available)}
    if "fmax" not in report or "utilization" not in report:
        print("pnr_summary: the report lacks fmax or utilization")
        return 2
    print("Utilization")
    for name in RESOURCES:
        entry = report["utilization"].get(name)
        if entry and entry["used"]:
            print(f"  {name:14s} {entry['used']:7d} of {entry['available']:7d}"
                  f"  {100.0 * entry['used'] / entry['available']:5.1f}%")

    print("Clocks")
    seen = set()
    for name, entry in sorted(report["fmax"].items()):
        key = clock_key(name)
        achieved = float(entry["achieved"])
        if key is None:
            print(f"  {name:24s} {achieved:8.2f} MHz  no requirement known")
            status = max(status, 2)
            continue
        seen.add(key)
        verdict = "met" if achieved >= REQUIRED[key] else "MISSED"
        if verdict != "met":
            status = max(status, 1)
        print(f"  {name:24s} {achieved:8.2f} MHz  required {REQUIRED[key]:6.1f}  {verdict}")
    # A clock without a figure passes only where nextpnr says that it has no
    # interior paths; any other absence fails.
    idle = {clock_key(name) for name in re.findall(r"Clock '([^']+)' has no interior paths", log)}
    for key in sorted(set(REQUIRED) - seen):
        if key in idle:
            print(f"  {key:24s} no interior paths")
        else:
            print(f"  {key:24s} MISSING from the report")
            status = max(status, 1)

    hold = re.findall(r"(\d+) Hold/min time violations", log)
    violations = sum(int(count) for count in hold)
    print(f"Hold: {violations} violations reported")
    if violations:
        status = max(status, 1)

    print("Worst paths")
    for path in report.get("critical_paths", [])[:4]:
        delay = sum(step["delay"] for step in path["path"])
        start = path["path"][0]["from"]["cell"]
        end = path["path"][-1]["to"]["cell"]
        print(f"  {path['from']} -> {path['to']}: {delay:.2f} ns, {start} -> {end}")

    print("Routed delays between clocks")
    for line in re.findall(r"Max delay (\S+ \S+\s*-> \S+ \S+)\s*: ([0-9.]+) ns", log):
        print(f"  {line[0]}: {line[1]} ns")
    return status


if __name__ == "__main__":
    sys.exit(main())
