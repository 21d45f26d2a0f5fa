#!/usr/bin/env python3
"""Router violations and slack of the routed layout, against the figures of the open items."""
import argparse
import glob
import os
import re
import sys

from pending_rows import Unreadable, compare, listed, read_rows

CHECKS = ("setup", "hold")
PASS, MISS, BROKEN = 0, 1, 2


def count_violations(path):
    # The router's report: one block a violation, opening with its rule and
    # followed by indented lines of its nets and box. A clean route leaves it empty.
    if not os.path.isfile(path):
        raise Unreadable("no router report %s" % path)
    count = 0
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        if re.match(r"violation type:", line, re.I):
            count += 1
        elif not line[0].isspace() or count == 0:
            raise Unreadable("%s:%d: unreadable line: %s" % (path, number, line.rstrip()))
    return count


def read_slacks(path):
    """{(scene, check): slack in ps, or None where the scene times no such path}."""
    if not os.path.isfile(path):
        raise Unreadable("no slack report %s" % path)
    slacks = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 4 and words[1] in CHECKS and words[3] == "ps":
            if (words[0], words[1]) in slacks:
                raise Unreadable("%s:%d: second %s %s" % (path, number, words[0], words[1]))
            try:
                slacks[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
            except ValueError:
                raise Unreadable("%s:%d: unreadable slack '%s'" % (path, number, words[2]))
        elif len(words) >= 2 and words[0] in ("max", "min"):
            continue
        elif words:
            raise Unreadable("%s:%d: unreadable line: %s" % (path, number, line.rstrip()))
    if not any(slack is not None for slack in slacks.values()):
        raise Unreadable("%s holds no slack" % path)
    return slacks


def check(drc_path, slack_path, pending_path, level):
    """Status, the figures read, the misses not covered, what could not be judged, and the covered misses."""
    figures, misses, unjudged, covered = [], [], [], []
    prefix = level + "-" if level else ""

    def judge(key, measured, item, larger_is_worse, show):
        try:
            found = compare(key, measured, listed(rows, key, item), larger_is_worse, show)
        except Unreadable as error:
            unjudged.append(str(error))
            return
        for total, part in zip((misses, unjudged, covered), found):
            total.extend(part)

    try:
        rows = read_rows(pending_path)
    except Unreadable as error:
        return BROKEN, [], [], [str(error)], []

    # Router violations
    try:
        violations = count_violations(drc_path)
        figures.append("router violations: %d" % violations)
        judge(prefix + "route-drc", {"router violations": (violations, violations > 0)},
              r"(?P<figure>\d+) (?P<name>router violations)", True, lambda count: "%d" % count)
    except Unreadable as error:
        unjudged.append(str(error))

    # Worst slack of each check in each scene
    try:
        slacks = read_slacks(slack_path)
        for (scene, check_name), slack in sorted(slacks.items()):
            figures.append("%s %s %s ps" % (scene, check_name, "none" if slack is None else "%.1f" % slack))
        for check_name in CHECKS:
            measured = {"%s %s" % scene: (slack, slack is not None and slack < 0)
                        for scene, slack in slacks.items() if scene[1] == check_name}
            judge("%sroute-%s" % (prefix, check_name), measured,
                  r"(?P<scene>\w+) (?P<check>%s) (?P<figure>-?\d+(\.\d+)?) ps" % check_name, False,
                  lambda slack: "%.1f ps" % slack)
    except Unreadable as error:
        unjudged.append(str(error))
    return (BROKEN if unjudged else MISS if misses else PASS), figures, misses, unjudged, covered


def self_test(case_root):
    # Each case folder holds the files it changes from the good case's, and
    # its expected exit status in 'expected'.
    good = os.path.join(case_root, "good")
    results = []
    for case_dir in sorted(glob.glob(os.path.join(case_root, "*/"))):
        name = os.path.basename(case_dir.rstrip("/"))

        def pick(file_name):
            path = os.path.join(case_dir, file_name)
            return path if os.path.exists(path) else os.path.join(good, file_name)

        try:
            expected = int(open(os.path.join(case_dir, "expected")).read())
        except (OSError, ValueError) as error:
            print("%s: no expected status: %s" % (name, error))
            results.append(False)
            continue
        status, _, misses, unjudged, _ = check(pick("drc.rpt"), pick("slack.rpt"), pick("pending"), "sch")
        results.append(status == expected)
        print("case %-14s expected %d got %d %s" % (name, expected, status, "ok" if status == expected else "WRONG"))
        for message in (unjudged + misses)[:2]:
            print("    %s" % message)
    if not results:
        print("no cases in %s" % case_root)
        return BROKEN
    return PASS if all(results) else MISS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc")
    parser.add_argument("--slack")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--level", default="", help="the level whose rows count: LEVEL-route-setup and so on")
    parser.add_argument("--self-test", metavar="CASES")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.self_test)
    if not args.drc or not args.slack:
        print("FAIL could not run: give --drc and --slack")
        return BROKEN
    status, figures, misses, unjudged, covered = check(args.drc, args.slack, args.pending, args.level)
    for line in figures:
        print(line)
    for line in covered:
        print("covered %s" % line)
    for message in misses:
        print("FAIL %s" % message)
    for message in unjudged:
        print("FAIL could not run: %s" % message)
    print("routed layout: %s" % {PASS: "PASS, every router violation and negative slack within its listed figure",
                                 MISS: "FAIL", BROKEN: "FAIL, not judged"}[status])
    return status


if __name__ == "__main__":
    sys.exit(main())
