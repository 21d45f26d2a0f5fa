#!/usr/bin/env python3
"""Flat timing of sch through the boundary store, against each level's own figures."""
import argparse
import concurrent.futures
import glob
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
MODES = ("func", "capture", "shift")
CORNERS = ("SS", "FF")
BLOCK_PREFIX = "u_store/"
# Flat and own worst slack come from the same extraction, libraries, derates
# and uncertainties, and paths that stay within one level agree to under
# 1 ps. They part where a level's figure stands on what the other level
# gives it: the block's port budgets and driving cell, the top's Liberty
# model of the block, and the mean clock arrival that the budgets count
# from. 10 ps is about 1% of the 952 ps period and more than the hold
# margin; a wider gap means a budget or model at the boundary that the
# other level does not keep.
TOLERANCE = 10.0
HOLD_MARGIN = 6.0
PARASITIC_COUNTS = ("unannotated_read", "unannotated_unread", "partially_unannotated")
UNCONSTRAINED = 1e20


class Broken(Exception):
    pass


def read_own(path):
    """{(scene, check): slack or None} from a level's 6_final_slack.rpt."""
    own = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] in ("max", "min"):
            continue
        if len(words) != 4 or words[1] not in ("setup", "hold") or words[3] != "ps":
            raise Broken("%s:%d: unreadable line: %s" % (path, number, line.strip()))
        if words[2] == "none":
            own[(words[0], words[1])] = None
            continue
        try:
            own[(words[0], words[1])] = float(words[2])
        except ValueError:
            raise Broken("%s:%d: unreadable slack: %s" % (path, number, words[2]))
    return own


def read_endpoints(path, mode, corner):
    """Worst slacks of the session, grouped into the block and the top, and the block's endpoints under the hold margin."""
    if not os.path.isfile(path):
        raise Broken("no endpoint file %s" % path)
    worst = {}
    short = []
    notes = {}
    count = 0
    done = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if done is not None:
            raise Broken("%s:%d: text after the last line" % (path, number))
        if line.startswith("# mode"):
            if words[1:6] != ["mode", mode, "corner", corner, "time_unit"]:
                raise Broken("%s: made for %s, not mode %s corner %s" % (path, line.strip(), mode, corner))
            if abs(float(words[6]) / 1e-12 - 1) > 1e-3:
                raise Broken("%s: time unit %s s, not 1 ps" % (path, words[6]))
            continue
        if line.startswith("#"):
            if len(words) == 3 and words[2].isdigit():
                notes[words[1]] = int(words[2])
                continue
            raise Broken("%s:%d: unreadable line: %s" % (path, number, line.strip()))
        if words and words[0] == "done":
            done = int(words[1]) if len(words) == 2 and words[1].isdigit() else -1
            continue
        if len(words) != 3:
            raise Broken("%s:%d: unreadable line: %s" % (path, number, line.strip()))
        count += 1
        name = words[0]
        group = "block" if name.startswith(BLOCK_PREFIX) else "top"
        for check, text in zip(("setup", "hold"), words[1:]):
            try:
                slack = float(text)
            except ValueError:
                raise Broken("%s:%d: unreadable slack %s" % (path, number, text))
            if abs(slack) > UNCONSTRAINED:
                continue
            if (group, check) not in worst or slack < worst[(group, check)][0]:
                worst[(group, check)] = (slack, name)
            if group == "block" and check == "hold" and slack < HOLD_MARGIN:
                short.append((slack, name))
    if done is None:
        raise Broken("%s: the session did not finish" % path)
    if done != count:
        raise Broken("%s: %d endpoints written, the session counted %s" % (path, count, done))
    return worst, sorted(short), notes


def judge(sessions, own_paths, tolerance):
    failures = []
    rows = []

    def fail(rule, message):
        failures.append((rule, message))

    own = {}
    for level, path in own_paths.items():
        try:
            own[level] = read_own(path)
        except (Broken, OSError) as error:
            fail("run", str(error))
    for (mode, corner), path in sessions:
        scene = "%s_%s" % (mode, corner.lower())
        try:
            worst, short, notes = read_endpoints(path, mode, corner)
        except (Broken, OSError, ValueError) as error:
            fail("run", "%s: %s" % (scene, error))
            continue
        for check in ("setup", "hold"):
            row = [mode, corner, check]
            for group in ("block", "top"):
                flat = worst.get((group, check))
                figure = own.get(group, {}).get((scene, check), "missing")
                row += [flat, figure]

                # Negative slack
                if flat is not None and flat[0] < 0:
                    fail("negative", "%s %s into the %s: %.1f ps at %s" % (scene, check, group, flat[0], flat[1]))

                # Against the level's own figure
                if group not in own:
                    continue
                if figure == "missing":
                    fail("run", "%s gives no %s %s figure" % (own_paths[group], scene, check))
                elif (flat is None) != (figure is None):
                    fail("match", "%s %s into the %s: flat %s, own %s" % (
                        scene, check, group, "none" if flat is None else "%.1f ps" % flat[0],
                        "none" if figure is None else "%.1f ps" % figure))
                elif flat is not None and abs(flat[0] - figure) > tolerance:
                    fail("match", "%s %s into the %s: flat %.1f ps at %s, own %.1f ps, %.1f ps apart (at most %.0f)" % (
                        scene, check, group, flat[0], flat[1], figure, flat[0] - figure, tolerance))
            row.append(len(short) if check == "hold" else None)
            rows.append(row)

        # Hold margin inside the block
        if short:
            fail("margin", "%s: %d endpoints in the block hold by under %.0f ps, worst %.1f ps at %s" % (
                scene, len(short), HOLD_MARGIN, short[0][0], short[0][1]))

        # Parasitics
        if set(notes) != set(PARASITIC_COUNTS):
            fail("run", "%s: the session counted no unannotated drivers" % scene)
        for kind in PARASITIC_COUNTS:
            if notes.get(kind) and kind != "unannotated_unread":
                fail("parasitics", "%s: %d %s drivers" % (scene, notes[kind], kind.replace("_", " ")))
        if notes.get("unannotated_unread"):
            rows.append(["note", scene, "%d drivers of unread nets without parasitics" % notes["unannotated_unread"]])
    return failures, rows


def print_table(rows):
    def slack(value):
        return "%8s" % ("none" if value is None else "%.1f" % value)

    def pair(flat, figure):
        if figure == "missing":
            figure_text = "%8s" % "missing"
        else:
            figure_text = slack(figure)
        flat_value = None if flat is None else flat[0]
        if flat is None or figure in (None, "missing"):
            return "%s %s %8s" % (slack(flat_value), figure_text, "")
        return "%s %s %8.1f" % (slack(flat_value), figure_text, flat[0] - figure)

    print("%-8s %-6s %-6s %26s   %26s   %s" % ("", "", "", "block (u_store) endpoints", "top endpoints", "block hold"))
    print("%-8s %-6s %-6s %8s %8s %8s   %8s %8s %8s   %s" % (
        "mode", "corner", "check", "flat", "own", "diff", "flat", "own", "diff", "< %.0f ps" % HOLD_MARGIN))
    for row in rows:
        if row[0] == "note":
            continue
        mode, corner, check, block_flat, block_own, top_flat, top_own, short = row
        print("%-8s %-6s %-6s %s   %s   %s" % (mode, corner, check, pair(block_flat, block_own),
                                           pair(top_flat, top_own), "" if short is None else short))
    for row in rows:
        if row[0] == "note":
            print("note %s: %s" % (row[1], row[2]))


def run_session(timer, mode, corner, paths, work, timeout):
    stem = os.path.join(work, "%s_%s" % (mode, corner.lower()))
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=stem + ".endpoints",
                       FLAT_PATHS=stem + ".paths", **paths)
    for suffix in (".endpoints", ".paths"):
        if os.path.exists(stem + suffix):
            os.remove(stem + suffix)
    start = time.time()
    command = shlex.split(timer) + [os.path.join(ROOT, "scripts", "flat_timing.tcl")]
    try:
        with open(stem + ".log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    cwd=ROOT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return "%s %s: no end after %d s" % (mode, corner, timeout), time.time() - start
    except OSError as error:
        return "%s %s: %s" % (mode, corner, error), time.time() - start
    if status:
        return "%s %s: the timer ended with status %d, see %s.log" % (mode, corner, status, stem), time.time() - start
    return None, time.time() - start


def self_test(case_root):
    good = os.path.join(case_root, "good")
    results = []
    for case_dir in sorted(glob.glob(os.path.join(case_root, "*/"))):
        name = os.path.basename(case_dir.rstrip("/"))

        def pick(file_name):
            path = os.path.join(case_dir, file_name)
            return path if os.path.exists(path) else os.path.join(good, file_name)

        failures, _ = judge([(("func", "SS"), pick("func_ss.endpoints"))],
                            {"block": pick("block_slack.rpt"), "top": pick("top_slack.rpt")}, TOLERANCE)
        rules = sorted({rule for rule, _ in failures})
        if name == "good":
            expected, ok = "pass", not failures
        else:
            expected, ok = "fail on " + name.split("_")[1], name.split("_")[1] in rules
        results.append(ok)
        print("%-24s expected %-16s got %-22s %s" % (name, expected, ",".join(rules) or "pass", "ok" if ok else "WRONG"))
        for rule, message in failures[:2]:
            print("    %s: %s" % (rule, message))
    if not results:
        print("no cases in %s" % case_root)
        return 1
    return 0 if all(results) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", default=os.environ.get("FLAT_TIMER"),
                        help="timer command that runs a Tcl file, such as 'sta -no_splash -exit'; default $FLAT_TIMER")
    parser.add_argument("--block", default="build/sch_bstore", help="the block's build folder")
    parser.add_argument("--top", default="build/sch", help="the top's build folder")
    parser.add_argument("--block-report", help="default: reports/6_final_slack.rpt in the block's build folder")
    parser.add_argument("--top-report", help="default: reports/6_final_slack.rpt in the top's build folder")
    parser.add_argument("--work", default="build/checks/flat_timing")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="ps between flat and own worst slack")
    parser.add_argument("--judge-only", action="store_true", help="judge the sessions already in the work folder")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--self-test", metavar="CASE_DIR")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.self_test)
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    own_paths = {"block": args.block_report or os.path.join(args.block, "reports", "6_final_slack.rpt"),
                 "top": args.top_report or os.path.join(args.top, "reports", "6_final_slack.rpt")}
    paths = {"BLOCK_NETLIST": os.path.join(args.block, "6_final.v"), "BLOCK_SPEF": os.path.join(args.block, "6_final.spef"),
             "TOP_NETLIST": os.path.join(args.top, "6_final.v"), "TOP_SPEF": os.path.join(args.top, "6_final.spef"),
             "PLATFORM_DIR": args.platform}
    paths = {key: os.path.abspath(value) for key, value in paths.items()}
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    sessions = [((mode, corner), os.path.join(work, "%s_%s.endpoints" % (mode, corner.lower())))
                for mode in modes for corner in corners]

    # Inputs
    problems = [mode for mode in modes if mode not in MODES] + [corner for corner in corners if corner not in CORNERS]
    problems = ["unknown mode or corner %s" % name for name in problems]
    if not args.judge_only:
        if not args.timer:
            problems.append("no timer: give --timer or FLAT_TIMER")
        required = list(paths.values()) + [os.path.join(ROOT, "flow", "constraints", "sch_%s.sdc" % mode) for mode in modes]
        problems += ["no file %s" % path for path in required if not os.path.exists(path)]

    # Sessions, one mode at one corner each
    failures = [("run", problem) for problem in problems]
    if not failures and not args.judge_only:
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {pool.submit(run_session, args.timer, mode, corner, paths, work, args.timeout): (mode, corner)
                       for (mode, corner), _ in sessions}
            for future in concurrent.futures.as_completed(futures):
                problem, seconds = future.result()
                mode, corner = futures[future]
                print("session %s %s: %.0f s%s" % (mode, corner, seconds, ", " + problem if problem else ""))
                sys.stdout.flush()
                if problem:
                    failures.append(("run", problem))

    if args.judge_only or not problems:
        found, rows = judge(sessions, own_paths, args.tolerance)
        failures += found
        print_table(rows)
    print("tolerance against each level's own figure %.0f ps, hold margin inside the block %.0f ps beyond the SDC's"
          % (args.tolerance, HOLD_MARGIN))
    for rule, message in failures:
        print("FAIL %s: %s" % (rule, message))
    print("flat timing: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
