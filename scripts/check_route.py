#!/usr/bin/env python3
"""Router violations and slack of the routed layout, against the open items."""
import argparse
import os
import re
import sys


def read_pending(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    for line in open(path):
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def count_violations(path):
    # The router's report: one block a violation, opening with its rule and
    # followed by indented lines of its nets and box. A clean route leaves it empty.
    count = 0
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        if re.match(r"violation type:", line, re.I):
            count += 1
        elif not line[0].isspace() or count == 0:
            sys.exit(f"check_route: {path}:{number}: unreadable line: {line.rstrip()}")
    return count


def read_slacks(path):
    slacks = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 4 and words[1] in ("setup", "hold") and words[3] == "ps":
            if words[2] == "none":
                continue
            try:
                slacks.append((words[0], words[1], float(words[2])))
            except ValueError:
                sys.exit(f"check_route: {path}:{number}: unreadable slack '{words[2]}'")
        elif len(words) >= 2 and words[0] in ("max", "min"):
            continue
        elif words:
            sys.exit(f"check_route: {path}:{number}: unreadable line: {line.rstrip()}")
    if not slacks:
        sys.exit(f"check_route: {path} holds no slack")
    return slacks


def check(drc_path, slack_path, pending, level=""):
    faults = []
    if not os.path.exists(drc_path):
        faults.append(f"no router report {drc_path}")
    else:
        violations = count_violations(drc_path)
        print(f"router violations: {violations}")
        if violations and f"{level}route-drc" not in pending:
            faults.append(f"{violations} router violations, not listed as {level}route-drc")
    if not os.path.exists(slack_path):
        faults.append(f"no slack report {slack_path}")
    else:
        for scene, check_name, slack in read_slacks(slack_path):
            print(f"{scene} {check_name} {slack:.1f} ps")
            if slack < 0 and f"{level}route-{check_name}" not in pending:
                faults.append(f"{scene} {check_name} slack {slack:.1f} ps, not listed as {level}route-{check_name}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc")
    parser.add_argument("--slack")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--level", default="", help="the level whose rows count: LEVEL-route-setup and so on")
    parser.add_argument("--self-test", metavar="CASES")
    args = parser.parse_args()

    if args.self_test:
        cases = args.self_test
        good = check(os.path.join(cases, "good_drc.rpt"), os.path.join(cases, "good_slack.rpt"), {})
        if good:
            sys.exit(f"check_route: the good case fails: {good}")
        for drc, slack in (("bad_drc.rpt", "good_slack.rpt"), ("good_drc.rpt", "bad_slack.rpt")):
            faults = check(os.path.join(cases, drc), os.path.join(cases, slack), {})
            if not faults:
                sys.exit(f"check_route: the bad case {drc} {slack} passes")
            print(f"bad case {drc} {slack} fails as it must: {faults[0]}")
        return

    faults = check(args.drc, args.slack, read_pending(args.pending), f"{args.level}-" if args.level else "")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS routed layout: no unlisted router violation or negative slack")


if __name__ == "__main__":
    main()
