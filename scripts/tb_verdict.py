#!/usr/bin/env python3
# ==============================================================================
# tb_verdict.py    Top-level testbench result against the listed misses
# ==============================================================================
"""Reads the output of the top-level testbench and the listed misses of
tests/known_misses.tsv. A listed miss is one line of four tab-separated
fields: the key ("tb" unless another is given), the scenario, the check and
the reason. Only that check of that scenario is excused when it fails. Any
other failed check fails the run, and so do a listed check that passes or
is not run, a scenario whose count of failed checks differs from its FAIL
lines, and output without scenario results or without the closing count. A
bad case, whose checks must fail, reports its rejected checks as FAIL lines
and counts them as passed, so FAIL lines of a scenario with no counted
failure are left to the testbench."""

import re
import sys

HEADER = re.compile(r"^== (\S+) ")
CHECK = re.compile(r"^  (PASS|FAIL) ([^:]+)")
SCENARIO = re.compile(r"^\s*scenario (\S+): (\d+) passed, (\d+) failed")
CLOSING = re.compile(r"^tb: (\d+) passed, (\d+) failed")


def read_known(path, key):
    known = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != key:
            continue
        if len(fields) != 4 or not all(fields):
            raise ValueError(f"{path}:{number}: a {key} line needs scenario, check and reason")
        known[(fields[1], fields[2])] = fields[3]
    return known


def read_results(lines):
    """Returns, per scenario, the checks that passed, those that failed and
    the counts of its closing line."""
    results = {}
    current = None
    for line in lines:
        header = HEADER.match(line)
        if header:
            current = results.setdefault(header.group(1), {"PASS": set(), "FAIL": set(), "count": None})
            continue
        check = CHECK.match(line)
        if check and current is not None:
            current[check.group(1)].add(check.group(2).strip())
            continue
        scenario = SCENARIO.match(line)
        if scenario:
            entry = results.setdefault(scenario.group(1), {"PASS": set(), "FAIL": set(), "count": None})
            entry["count"] = (int(scenario.group(2)), int(scenario.group(3)))
            current = None
    return results


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: tb_verdict.py OUTPUT KNOWN_MISSES [KEY]")
        return 2
    key = sys.argv[3] if len(sys.argv) == 4 else "tb"
    try:
        lines = open(sys.argv[1]).read().splitlines()
        known = read_known(sys.argv[2], key)
    except (OSError, ValueError) as error:
        print(f"tb_verdict: {error}")
        return 2

    results = read_results(lines)
    closing = [match for match in map(CLOSING.match, lines) if match]
    if not results or not closing or any(entry["count"] is None for entry in results.values()):
        print("tb_verdict: no scenario results, a scenario without its count, or no closing count")
        return 2

    passed = failed = listed = 0
    status = 0
    for name, entry in results.items():
        good, bad = entry["count"]
        passed += good
        # A bad case counts its rejected checks as passed, so its FAIL lines
        # are judged by the testbench and only a counted failure is read here.
        if not bad:
            continue
        if bad != len(entry["FAIL"]):
            print(f"FAILED       {name}: {bad} failed checks counted, {len(entry['FAIL'])} FAIL lines read")
            status = 1
        for check in sorted(entry["FAIL"]):
            reason = known.get((name, check))
            if reason:
                listed += 1
                print(f"listed miss  {name}, {check}: {reason}")
            else:
                failed += 1
                print(f"FAILED       {name}, {check}")
                status = 1
    for (name, check) in sorted(known):
        entry = results.get(name)
        if entry is None:
            print(f"FAILED       {name}: listed but not run")
            status = 1
        elif check in entry["PASS"]:
            print(f"FAILED       {name}, {check}: passes now, remove its listed miss")
            status = 1
        elif check not in entry["FAIL"]:
            print(f"FAILED       {name}, {check}: listed but not reported")
            status = 1
    print(f"tb: {len(results)} scenarios, {listed} failed checks in listed misses")
    print(f"{passed} passed, {failed} failed")
    return status


if __name__ == "__main__":
    sys.exit(main())
