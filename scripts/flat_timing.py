#!/usr/bin/env python3
"""Flat timing of sch through the boundary store, against each level timed alone."""
import argparse
import concurrent.futures
import glob
import os
import shlex
import subprocess
import sys
import tempfile
import time

from pending_rows import Unreadable, compare, listed, read_rows

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
MODES = ("func", "capture", "shift")
CORNERS = ("SS", "FF")
LEVELS = ("block", "top")
CHECKS = ("setup", "hold")
VIEWS = ("flat",) + LEVELS
BLOCK_PREFIX = "u_store/"
# Paths that start and end inside one level see the same extraction,
# libraries, derates and uncertainties flat and alone. They can part only
# where the level alone stands in for the other one: the block alone takes
# its clock through the SDC's driving cell in place of the top's tree, and
# the top alone drives the clock pin of the block's model. 10 ps is about 1%
# of the 952 ps period and more than the hold margin.
TOLERANCE = 10.0
HOLD_MARGIN = 6.0
PARASITIC_COUNTS = ("unannotated_read", "unannotated_unread", "partially_unannotated")
UNCONSTRAINED = 1e20
# Rounding between a path's slack and its endpoint's, in ps
ROUNDING = 0.01
READ_KINDS = ("netlist", "parasitics", "constraints", "model")
ROW = "flat-timing"
ROW_FIGURE = r"(?P<scene>\w+) (?P<check>setup|hold) (?P<group>block|top) (?P<figure>-?\d+(\.\d+)?) ps"
PASS, MISS, BROKEN = 0, 1, 2
# Failures of these rules leave the figures unknown, so no row covers them.
BROKEN_RULES = ("run", "rows")


class Broken(Exception):
    pass


def session_file(work, mode, corner, view):
    stem = "%s_%s" % (mode, corner.lower())
    return os.path.join(work, stem + (".endpoints" if view == "flat" else "_%s.own" % view))


def expected_reads(view, mode, corner):
    """Counts of each kind of file the session must name, and the names its constraints and model must have."""
    design = "sch_bstore" if view == "block" else "sch"
    counts = {"netlist": 2 if view == "flat" else 1, "parasitics": 2 if view == "flat" else 1,
              "constraints": 1, "model": 1 if view == "top" else 0}
    names = {"constraints": "%s_%s.sdc" % (design, mode)}
    if view == "top":
        names["model"] = "sch_bstore_%s.lib" % corner.lower()
    return counts, names


def read_slack(path, number, text, finite=False):
    try:
        slack = float(text)
    except ValueError:
        raise Broken("%s:%d: unreadable slack %s" % (path, number, text))
    if slack != slack or (finite and abs(slack) > UNCONSTRAINED):
        raise Broken("%s:%d: unreadable slack %s" % (path, number, text))
    return slack


def read_session(path, view, mode, corner):
    """Figures of one session: what it read, its parasitic counts, its worst paths and, flat, its endpoints."""
    if not os.path.isfile(path):
        raise Broken("no session file %s" % path)
    session = {"reads": [], "notes": {}, "paths": {}, "worst": {}, "short": []}
    count = 0
    done = None
    header = False
    for number, line in enumerate(open(path), 1):
        words = line.split()

        def unreadable():
            return Broken("%s:%d: unreadable line: %s" % (path, number, line.strip()))

        if done is not None:
            raise Broken("%s:%d: text after the last line" % (path, number))
        if not header:
            if words[:2] != ["#", "view"] or len(words) != 9 or words[3] != "mode" or words[5] != "corner" \
                    or words[7] != "time_unit":
                raise Broken("%s:%d: no session header" % (path, number))
            if words[2:7:2] != [view, mode, corner]:
                raise Broken("%s: made for %s, not view %s mode %s corner %s" % (path, line.strip(), view, mode, corner))
            try:
                unit = float(words[8])
            except ValueError:
                raise unreadable()
            if abs(unit / 1e-12 - 1) > 1e-3:
                raise Broken("%s: time unit %s s, not 1 ps" % (path, words[8]))
            header = True
            continue

        # Files read
        if words[:2] == ["#", "read"]:
            if len(words) != 4 or words[2] not in READ_KINDS:
                raise unreadable()
            session["reads"].append((words[2], words[3]))
            continue

        # Worst path inside a level or between the levels
        if words[:2] in (["#", "within"], ["#", "crossing"]):
            size = 4 if words[1] == "within" else 5
            key = tuple(words[1:size])
            levels = key[1:-1]
            if len(words) not in (size + 1, size + 3) or key[-1] not in CHECKS \
                    or any(level not in LEVELS for level in levels) or len(set(levels)) != len(levels):
                raise unreadable()
            if key in session["paths"]:
                raise Broken("%s:%d: second %s" % (path, number, " ".join(key)))
            if len(words) == size + 1:
                if words[size] != "none":
                    raise unreadable()
                session["paths"][key] = None
            else:
                session["paths"][key] = (read_slack(path, number, words[size], True), words[size + 1], words[size + 2])
            continue

        # Parasitic counts
        if words[:1] == ["#"]:
            if len(words) != 3 or words[1] not in PARASITIC_COUNTS or not words[2].isdigit():
                raise unreadable()
            if words[1] in session["notes"]:
                raise Broken("%s:%d: second %s" % (path, number, words[1]))
            session["notes"][words[1]] = int(words[2])
            continue
        if words and words[0] == "done":
            done = int(words[1]) if len(words) == 2 and words[1].isdigit() else -1
            continue

        # Endpoints, flat only
        if len(words) != 3 or view != "flat":
            raise unreadable()
        count += 1
        name = words[0]
        group = "block" if name.startswith(BLOCK_PREFIX) else "top"
        for check, text in zip(CHECKS, words[1:]):
            slack = read_slack(path, number, text)
            if abs(slack) > UNCONSTRAINED:
                continue
            if (group, check) not in session["worst"] or slack < session["worst"][(group, check)][0]:
                session["worst"][(group, check)] = (slack, name)
            if group == "block" and check == "hold" and slack < HOLD_MARGIN:
                session["short"].append((slack, name))
    if not header:
        raise Broken("%s: empty" % path)
    if done is None:
        raise Broken("%s: the session did not finish" % path)
    if done != count:
        raise Broken("%s: %d endpoints written, the session counted %s" % (path, count, done))
    if view == "flat" and not count:
        raise Broken("%s: no endpoints" % path)

    # What the session timed
    counts, names = expected_reads(view, mode, corner)
    for kind, wanted in counts.items():
        found = [name for read_kind, name in session["reads"] if read_kind == kind]
        if len(found) != wanted:
            raise Broken("%s: names %d %s files, not %d" % (path, len(found), kind, wanted))
        if kind in names and os.path.basename(found[0]) != names[kind]:
            raise Broken("%s: timed with %s %s, not %s" % (path, kind, found[0], names[kind]))
    if set(session["notes"]) != set(PARASITIC_COUNTS):
        raise Broken("%s: the session counted no unannotated drivers" % path)

    # Every figure of its view, and no other
    levels = LEVELS if view == "flat" else (view,)
    wanted = {("within", level, check) for level in levels for check in CHECKS}
    if view == "flat":
        wanted |= {("crossing", start, end, check) for start, end in (LEVELS, LEVELS[::-1]) for check in CHECKS}
    if set(session["paths"]) != wanted:
        absent = sorted(" ".join(key) for key in wanted - set(session["paths"]))
        extra = sorted(" ".join(key) for key in set(session["paths"]) - wanted)
        raise Broken("%s: %s" % (path, "; ".join(["no %s" % key for key in absent] + ["%s in a %s session" % (key, view)
                                                                                         for key in extra])))

    # A path's slack is never better than its endpoint's worst
    for key, found in session["paths"].items():
        ending = session["worst"].get((key[-2], key[-1]))
        if found is not None and ending is not None and found[0] < ending[0] - ROUNDING:
            raise Broken("%s: %s %.3f ps, below the worst endpoint of the %s, %.3f ps at %s" % (
                path, " ".join(key), found[0], key[-2], ending[0], ending[1]))
    session["short"].sort()
    return session


def judge(files, tolerance):
    """files: {(mode, corner): {view: path}}.

    Also gives the worst flat slack of each scene, check and level of the
    endpoint, as {"func_ss setup top": (slack, missed)}.
    """
    failures = []
    rows = []
    notes = []
    measured = {}

    def fail(rule, message):
        failures.append((rule, message))

    for (mode, corner), paths in files.items():
        scene = "%s_%s" % (mode, corner.lower())
        sessions = {}
        for view in VIEWS:
            try:
                sessions[view] = read_session(paths[view], view, mode, corner)
            except (Broken, OSError, ValueError) as error:
                fail("run", "%s %s: %s" % (scene, view, error))
                continue

            # Parasitics
            counts = sessions[view]["notes"]
            for kind in PARASITIC_COUNTS:
                if counts[kind] and kind != "unannotated_unread":
                    fail("parasitics", "%s %s: %d %s drivers" % (scene, view, counts[kind], kind.replace("_", " ")))
            if counts["unannotated_unread"]:
                notes.append("%s %s: %d drivers of unread nets without parasitics" % (
                    scene, view, counts["unannotated_unread"]))

        # Both levels alone on the flat run's layouts
        flat = sessions.get("flat")
        for level in LEVELS:
            if flat and level in sessions:
                for kind, name in sessions[level]["reads"]:
                    if kind in ("netlist", "parasitics") and (kind, name) not in flat["reads"]:
                        fail("run", "%s %s: timed %s, which the flat session did not read" % (scene, level, name))

        for check in CHECKS:
            row = {"mode": mode, "corner": corner, "check": check}
            for level in LEVELS:
                key = ("within", level, check)
                flat_path = flat["paths"][key] if flat else "missing"
                own_path = sessions[level]["paths"][key] if level in sessions else "missing"
                row[level] = (flat_path, own_path)

                # Inside each level, flat against alone
                if "missing" in (flat_path, own_path):
                    continue
                if (flat_path is None) != (own_path is None):
                    fail("match", "%s %s inside the %s: flat %s, alone %s" % (
                        scene, check, level, "none" if flat_path is None else "%.1f ps" % flat_path[0],
                        "none" if own_path is None else "%.1f ps" % own_path[0]))
                elif flat_path is not None and abs(flat_path[0] - own_path[0]) > tolerance:
                    fail("match", "%s %s inside the %s: flat %.1f ps at %s, alone %.1f ps at %s, %.1f ps apart (at most %.0f)"
                         % (scene, check, level, flat_path[0], flat_path[2], own_path[0], own_path[2],
                            flat_path[0] - own_path[0], tolerance))
            for start, end in (LEVELS, LEVELS[::-1]):
                row[(start, end)] = flat["paths"][("crossing", start, end, check)] if flat else "missing"
            row["short"] = len(flat["short"]) if flat and check == "hold" else None
            rows.append(row)
        if not flat:
            continue

        # Every flat path, inside a level, between them or at a port
        for level in LEVELS:
            for check in CHECKS:
                worst = flat["worst"].get((level, check))
                measured["%s %s %s" % (scene, check, level)] = (None, False) if worst is None else (worst[0], worst[0] < 0)
                if worst is not None and worst[0] < 0:
                    fail("negative", "%s %s into the %s: %.1f ps at %s" % (scene, check, level, worst[0], worst[1]))

        # Hold margin inside the block
        if flat["short"]:
            fail("margin", "%s: %d endpoints in the block hold by under %.0f ps, worst %.1f ps at %s" % (
                scene, len(flat["short"]), HOLD_MARGIN, flat["short"][0][0], flat["short"][0][1]))
    return failures, rows, notes, measured


def cover(failures, measured, pending):
    """The failures once each negative slack is judged against the figures of the row."""
    kept = [(rule, message) for rule, message in failures if rule != "negative"]
    try:
        figures = listed(read_rows(pending), ROW, ROW_FIGURE)
    except Unreadable as error:
        return kept + [("rows", str(error))], []
    misses, unjudged, covered = compare(ROW, measured, figures, False, lambda slack: "%.1f ps" % slack)
    return kept + [("negative", message) for message in misses] + [("rows", message) for message in unjudged], covered


def status_of(failures):
    rules = {rule for rule, _ in failures}
    return BROKEN if rules & set(BROKEN_RULES) else MISS if rules else PASS


def print_table(rows, notes):
    def slack(found):
        if found == "missing":
            return "%8s" % "missing"
        return "%8s" % ("none" if found is None else "%.1f" % found[0])

    def pair(flat, own):
        usable = all(found not in (None, "missing") for found in (flat, own))
        return "%s %s %8s" % (slack(flat), slack(own), "%.1f" % (round(flat[0] - own[0], 1) + 0.0) if usable else "")

    print("%-8s %-6s %-6s %-26s   %-26s   %-17s   %s" % (
        "", "", "", "inside the block (u_store)", "inside the top", "flat between", "block hold"))
    print("%-8s %-6s %-6s %8s %8s %8s   %8s %8s %8s   %8s %8s   %s" % (
        "mode", "corner", "check", "flat", "alone", "diff", "flat", "alone", "diff", "top>blk", "blk>top",
        "< %.0f ps" % HOLD_MARGIN))
    for row in rows:
        print("%-8s %-6s %-6s %s   %s   %s %s   %s" % (
            row["mode"], row["corner"], row["check"], pair(*row["block"]), pair(*row["top"]),
            slack(row[("top", "block")]), slack(row[("block", "top")]), "" if row["short"] is None else row["short"]))
    for note in notes:
        print("note %s" % note)


def run_session(timer, mode, corner, view, paths, work, timeout):
    output = session_file(work, mode, corner, view)
    stem = os.path.splitext(output)[0]
    environment = dict(os.environ, FLAT_VIEW=view, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=output,
                       FLAT_PATHS=stem + ".paths", **paths)
    for old in (output, stem + ".paths"):
        if os.path.exists(old):
            os.remove(old)
    name = "%s %s %s" % (view, mode, corner)
    start = time.time()
    command = shlex.split(timer) + [os.path.join(ROOT, "scripts", "flat_timing.tcl")]
    try:
        with open(stem + ".log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    cwd=ROOT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return "%s: no end after %d s" % (name, timeout), time.time() - start
    except OSError as error:
        return "%s: %s" % (name, error), time.time() - start
    if status:
        return "%s: the timer ended with status %d, see %s.log" % (name, status, stem), time.time() - start
    return None, time.time() - start


def self_test(case_root, parser):
    # Each case folder holds the session files it changes from the good
    # case's, and its expected exit status in 'expected'. Its name gives the
    # rule it must fail on. A case with an 'arguments' file runs the whole
    # check with them instead, {case} and {work} standing for its folder and
    # an empty work folder.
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
        if os.path.exists(os.path.join(case_dir, "arguments")):
            with tempfile.TemporaryDirectory() as work:
                words = shlex.split(open(os.path.join(case_dir, "arguments")).read().format(
                    case=case_dir.rstrip("/"), work=work))
                failures, _ = check(parser.parse_args(words + ["--pending", pick("pending")]), quiet=True)
        else:
            # func at SS from the good case, and every other scene whose sessions the case holds
            scenes = {("func", "SS")}
            for path in glob.glob(os.path.join(case_dir, "*.endpoints")):
                mode, corner = os.path.basename(path)[:-len(".endpoints")].split("_")
                scenes.add((mode, corner.upper()))
            files = {(mode, corner): {view: pick(os.path.basename(session_file(case_dir, mode, corner, view)))
                                      for view in VIEWS} for mode, corner in sorted(scenes)}
            failures, _, _, measured = judge(files, TOLERANCE)
            failures, _ = cover(failures, measured, pick("pending"))
        rules = sorted({rule for rule, _ in failures})
        status = status_of(failures)
        if name.startswith("good"):
            wanted, ok = "pass", not failures
        else:
            wanted, ok = "fail on " + name.split("_")[1], name.split("_")[1] in rules
        ok = ok and status == expected
        results.append(ok)
        print("%-28s expected %-20s %d got %-22s %d %s" % (
            name, wanted, expected, ",".join(rules) or "pass", status, "ok" if ok else "WRONG"))
        for rule, message in failures[:2]:
            print("    %s: %s" % (rule, message))
    if not results:
        print("no cases in %s" % case_root)
        return BROKEN
    return PASS if all(results) else MISS


def stamp(path):
    status = os.stat(path)
    return status.st_size, status.st_mtime_ns


def make_parser():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", default=os.environ.get("FLAT_TIMER"),
                        help="timer command that runs a Tcl file, such as 'sta -no_splash -exit'; default $FLAT_TIMER")
    parser.add_argument("--block", default="build/sch_bstore", help="the block's build folder")
    parser.add_argument("--top", default="build/sch", help="the top's build folder")
    parser.add_argument("--work", default="build/checks/flat_timing")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE,
                        help="ps between flat and alone, paths inside one level")
    parser.add_argument("--judge-only", action="store_true", help="judge the sessions already in the work folder")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--pending", default="signoff/pending", help="open items, whose flat-timing row lists figures")
    parser.add_argument("--self-test", metavar="CASE_DIR")
    return parser


def check(args, quiet=False):
    """Failures of the whole check, as (rule, message), and the misses that the row covers."""
    say = (lambda *_: None) if quiet else print
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    paths = {"BLOCK_NETLIST": os.path.join(args.block, "6_final.v"), "BLOCK_SPEF": os.path.join(args.block, "6_final.spef"),
             "TOP_NETLIST": os.path.join(args.top, "6_final.v"), "TOP_SPEF": os.path.join(args.top, "6_final.spef"),
             "BLOCK_VIEWS": os.path.join(args.block, "views"), "PLATFORM_DIR": args.platform}
    paths = {key: os.path.abspath(value) for key, value in paths.items()}
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    files = {(mode, corner): {view: session_file(work, mode, corner, view) for view in VIEWS}
             for mode in modes for corner in corners}

    # Inputs
    problems = [mode for mode in modes if mode not in MODES] + [corner for corner in corners if corner not in CORNERS]
    problems = ["unknown mode or corner %s" % name for name in problems]
    required = [paths[key] for key in ("BLOCK_NETLIST", "BLOCK_SPEF", "TOP_NETLIST", "TOP_SPEF")]
    required += [os.path.join(paths["BLOCK_VIEWS"], "sch_bstore_%s.lib" % corner.lower()) for corner in corners]
    required += [os.path.join(ROOT, "flow", "constraints", "%s_%s.sdc" % (design, mode))
                 for design in ("sch", "sch_bstore") for mode in modes]
    if not args.judge_only:
        if not args.timer:
            problems.append("no timer: give --timer or FLAT_TIMER")
        problems += ["no file %s" % path for path in required if not os.path.exists(path)]

    # Sessions, one view of one mode at one corner each
    failures = [("run", problem) for problem in problems]
    if not failures and not args.judge_only:
        before = {path: stamp(path) for path in required}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {pool.submit(run_session, args.timer, mode, corner, view, paths, work, args.timeout):
                       (view, mode, corner) for mode, corner in files for view in VIEWS}
            for future in concurrent.futures.as_completed(futures):
                problem, seconds = future.result()
                view, mode, corner = futures[future]
                say("session %s %s %s: %.0f s%s" % (view, mode, corner, seconds, ", " + problem if problem else ""))
                sys.stdout.flush()
                if problem:
                    failures.append(("run", problem))

        # A layout rewritten under the sessions leaves their figures from two layouts.
        for path, old in before.items():
            if not os.path.exists(path) or stamp(path) != old:
                failures.append(("run", "%s changed while the sessions ran" % path))

    covered = []
    if args.judge_only or not problems:
        found, rows, notes, measured = judge(files, args.tolerance)
        if not quiet:
            print_table(rows, notes)
            for rule, message in found:
                if rule == "negative":
                    print("%s: %s" % (rule, message))
        failures, covered = cover(failures + found, measured, args.pending)
    return failures, covered


def main():
    parser = make_parser()
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.self_test, parser)
    failures, covered = check(args)
    print("inside each level flat against alone within %.0f ps, every flat path at least 0 ps or within the "
          "figure that %s lists, hold inside the block %.0f ps beyond the SDC's" % (args.tolerance, ROW, HOLD_MARGIN))
    for line in covered:
        print("covered %s" % line)
    for rule, message in failures:
        print("FAIL %s: %s" % (rule, message))
    status = status_of(failures)
    print("flat timing: %s" % {PASS: "PASS", MISS: "FAIL", BROKEN: "FAIL, not judged"}[status])
    return status


if __name__ == "__main__":
    sys.exit(main())
