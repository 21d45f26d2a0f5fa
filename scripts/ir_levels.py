#!/usr/bin/env python3
"""Static drop of the two levels added: the top's at the boundary store's supply pins and the store's own."""
import argparse
import csv
import glob
import json
import os
import re
import sys

from pending_rows import Unreadable, compare, listed, read_rows

SUPPLY = 0.7
SUM_LIMIT = 2.0
LEVEL_LIMIT = 1.0
NETS = ("VDD", "VSS")
BLOCK_INSTANCE = "u_store"
PIN_LAYER = "M9"
ITEM = re.compile(r"(\S+) % \(at most (\S+)\), (\S+) mV at (.+)$")
ROW = "ir-levels"
ROW_FIGURE = r"(?P<rail>VDD|VSS) (?P<part>block|top|sum) (?P<figure>\d+(\.\d+)?) %"
PASS, MISS, BROKEN = 0, 1, 2
# Without both levels' drops nothing is judged, so no row covers these.
BROKEN_RULES = ("missing", "rows")


class Missing(Exception):
    pass


def read_run(folder, design):
    """{net: (percent, millivolts, where)} from a sign-off run's ir check."""
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Missing("%s: %s" % (path, error))
    if report.get("top") != design:
        raise Missing("%s is a run of %s, not %s" % (path, report.get("top"), design))
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise Missing("%s has no ir check" % path)
    drops = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if not match or match.group(1) not in NETS:
            continue
        found = ITEM.match(item.get("text", ""))
        if item.get("status") == "error" or not found:
            raise Missing("%s: %s gives no drop: %s" % (path, item["name"], item.get("text")))
        percent, millivolts = float(found.group(1)), float(found.group(3))
        # The item's millivolts have three digits, so only a drop of a few mV tells the supply.
        if millivolts >= 1 and abs(millivolts / percent / 10 / SUPPLY - 1) > 0.02:
            raise Missing("%s: %s is %s %% and %s mV, which is not a share of %g V" % (
                path, item["name"], percent, millivolts, SUPPLY))
        drops[match.group(1)] = (percent, millivolts, found.group(4))
    for net in NETS:
        if net not in drops:
            raise Missing("%s gives no drop/%s" % (path, net))
    return drops


def pin_drops(folder, top_drops):
    """{net: (percent, millivolts, where, source)} at the block's supply pins, from the top's voltage files."""
    drops = {}
    notes = []
    for net in NETS:
        path = os.path.join(folder, "ir", "%s.voltage.csv" % net)
        try:
            with open(path) as stream:
                rows = [row for row in csv.DictReader(stream) if row.get("Instance", "").replace("\\", "") == BLOCK_INSTANCE]
        except OSError as error:
            raise Missing(str(error))
        nodes = []
        for row in rows:
            try:
                voltage = float(row["Voltage"])
            except (KeyError, ValueError):
                raise Missing("%s: unreadable row for %s: %s" % (path, BLOCK_INSTANCE, row))
            nodes.append((SUPPLY - voltage if net == "VDD" else voltage, row))
        pins = [(volts, row) for volts, row in nodes if row.get("Layer") == PIN_LAYER]
        if pins:
            volts, row = max(pins, key=lambda entry: entry[0])
            drops[net] = (100 * volts / SUPPLY, 1000 * volts, "%s (%s, %s)" % (BLOCK_INSTANCE, row["X location"], row["Y location"]),
                          "%d %s nodes of %s" % (len(pins), PIN_LAYER, BLOCK_INSTANCE))
            continue

        # The solver gives the block one node, written on M1 at its centre,
        # where the block has no pin; the top's worst drop stands in.
        drops[net] = top_drops[net] + ("the top's worst",)
        found = ", ".join("%.3g mV on %s at (%s, %s)" % (1000 * volts, row.get("Layer"), row["X location"], row["Y location"])
                          for volts, row in nodes) or "none"
        notes.append("%s: the voltage file gives %s no %s node (its rows: %s), so the top's worst drop stands "
                     "for the drop at its pins" % (net, BLOCK_INSTANCE, PIN_LAYER, found))
    return drops, notes


def check(block_folder, top_folder, pending):
    """Failures as (rule, message), the table's rows, notes, and the misses that the row covers."""
    rows = []
    try:
        block = read_run(block_folder, "sch_bstore")
        top = read_run(top_folder, "sch")
        pins, notes = pin_drops(top_folder, top)
    except Missing as error:
        return [("missing", str(error))], [], [], []

    # Each level's share and their sum, on each rail
    measured = {}
    for net in NETS:
        total = block[net][0] + pins[net][0]
        rows.append((net, block[net], top[net], pins[net], total))
        for part, percent, limit in (("block", block[net][0], LEVEL_LIMIT), ("top", pins[net][0], LEVEL_LIMIT),
                                     ("sum", total, SUM_LIMIT)):
            measured["%s %s" % (net, part)] = (percent, percent > limit)

    # Misses against the row's figures
    try:
        figures = listed(read_rows(pending), ROW, ROW_FIGURE)
    except Unreadable as error:
        return [("rows", str(error))], rows, notes, []
    failures, covered = [], []
    for rule, parts in (("share", ("block", "top")), ("sum", ("sum",))):
        misses, unjudged, found = compare(
            ROW, {name: value for name, value in measured.items() if name.split()[1] in parts},
            {name: value for name, value in figures.items() if name.split()[1] in parts},
            True, lambda percent: "%.3f %%" % percent)
        failures += [(rule, message) for message in misses] + [("rows", message) for message in unjudged]
        covered += found
    return failures, rows, notes, covered


def status_of(failures):
    rules = {rule for rule, _ in failures}
    return BROKEN if rules & set(BROKEN_RULES) else MISS if rules else PASS


def self_test(case_root):
    # Each case folder holds the level folders and the open items it changes
    # from the good case's, and its expected exit status in 'expected'. Its
    # name gives the rule it must fail on.
    results = []
    for case_dir in sorted(glob.glob(os.path.join(case_root, "*/"))):
        name = os.path.basename(case_dir.rstrip("/"))

        def pick(entry):
            path = os.path.join(case_dir, entry)
            return path if os.path.exists(path) else os.path.join(case_root, "good", entry)

        try:
            expected = int(open(os.path.join(case_dir, "expected")).read())
        except (OSError, ValueError) as error:
            print("%s: no expected status: %s" % (name, error))
            results.append(False)
            continue
        failures, _, _, _ = check(pick("block"), pick("top"), pick("pending"))
        rules = sorted({rule for rule, _ in failures})
        status = status_of(failures)
        if name.startswith("good"):
            wanted, ok = "pass", not failures
        else:
            wanted, ok = "fail on " + name.split("_")[1], name.split("_")[1] in rules
        ok = ok and status == expected
        results.append(ok)
        print("%-22s expected %-16s %d got %-16s %d %s" % (
            name, wanted, expected, ",".join(rules) or "pass", status, "ok" if ok else "WRONG"))
        for rule, message in failures[:2]:
            print("    %s: %s" % (rule, message))
    if not results:
        print("no cases in %s" % case_root)
        return BROKEN
    return PASS if all(results) else MISS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block-run", default="build/signoff/sch_bstore", help="the block's sign-off folder")
    parser.add_argument("--top-run", default="build/signoff/sch", help="the top's sign-off folder")
    parser.add_argument("--pending", default="signoff/pending", help="open items, whose ir-levels row lists figures")
    parser.add_argument("--self-test", metavar="CASE_DIR")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.self_test)
    failures, rows, notes, covered = check(args.block_run, args.top_run, args.pending)
    if rows:
        print("%-4s %18s %18s %18s %9s" % ("rail", "block's own", "top's worst", "top at u_store", "sum"))
        for net, block, top, pins, total in rows:
            print("%-4s %8.3f%% %6.2f mV %8.3f%% %6.2f mV %8.3f%% %6.2f mV %8.3f%%" % (
                net, block[0], block[1], top[0], top[1], pins[0], pins[1], total))
        for net, block, top, pins, total in rows:
            print("%s: block's worst at %s; at u_store from %s" % (net, block[2], pins[3]))
    for note in notes:
        print("note %s" % note)
    print("limits: %.1f%% of %g V for the two levels together, %.1f%% for each, or the figure that %s lists"
          % (SUM_LIMIT, SUPPLY, LEVEL_LIMIT, ROW))
    for line in covered:
        print("covered %s" % line)
    for rule, message in failures:
        print("FAIL %s: %s" % (rule, message))
    status = status_of(failures)
    print("ir levels: %s" % {PASS: "PASS", MISS: "FAIL", BROKEN: "FAIL, not judged"}[status])
    return status


if __name__ == "__main__":
    sys.exit(main())
