#!/usr/bin/env python3
# ==============================================================================
# pnr_verdict.py    Pass or fail of full placement and routing runs
# ==============================================================================
"""Reads the status files that mk/pnr.mk leaves in each run folder: the exit
status of nextpnr and that of scripts/pnr_summary.py, which fails on a
missed clock, a hold violation or a required clock missing from the report.
A run passes only when both are 0. With one folder the verdict is that run.
With --release, the first folder is the committed seed and the verdict
passes only when it and at least one of the other folders pass. A missing
or unreadable status file fails."""

import os
import sys


def run_verdict(folder):
    codes = {}
    for stage in ("nextpnr", "summary"):
        path = os.path.join(folder, stage + ".status")
        try:
            codes[stage] = int(open(path).read().strip())
        except (OSError, ValueError):
            return False, f"{path} is missing or unreadable"
    if codes["nextpnr"]:
        return False, f"nextpnr exited with {codes['nextpnr']}"
    if codes["summary"]:
        return False, f"the summary found a miss (status {codes['summary']})"
    return True, "every clock and hold met"


def main():
    arguments = sys.argv[1:]
    release = bool(arguments) and arguments[0] == "--release"
    folders = arguments[1:] if release else arguments
    if not folders or (release and len(folders) < 2) or (not release and len(folders) != 1):
        print("usage: pnr_verdict.py RUN_FOLDER | pnr_verdict.py --release COMMITTED OTHER...")
        return 2
    results = [run_verdict(folder) for folder in folders]
    for folder, (passed, reason) in zip(folders, results):
        print(f"pnr: {folder}: {'PASS' if passed else 'FAIL'}, {reason}")
    if not release:
        return 0 if results[0][0] else 1
    others = sum(passed for passed, _ in results[1:])
    passed = results[0][0] and others >= 1
    print(f"pnr: release rule {'met' if passed else 'NOT met'}: committed seed "
          f"{'passes' if results[0][0] else 'fails'}, {others} of {len(results) - 1} other seeds pass")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
