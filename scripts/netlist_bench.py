"""Every run of the bench on the sch netlists, in four states with the kit's cell models.

The sign-off command's own netlist simulation stands for this where it
serves; this check stands in where its simulator does not (README, Status).
"""
import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
THRESHOLDS = ["R", "L", "SL"]
PACKAGES = ["rtl/sch_pkg.sv"]


def write_cell_models(platform_dir, path):
    folder = os.path.join(platform_dir, "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not sources:
        raise FileNotFoundError("no cell models in %s" % folder)
    # empty.v gives the tap, fill and decap cells; dff.v is left out, since it
    # redefines three flops without their tables.
    sources.append(os.path.join(folder, "empty.v"))
    with open(path, "w") as stream:
        # The kit has RVT models only. LVT and SLVT cells have the same
        # function, so each is a copy under its own name. The models keep no
        # delay: the bench samples on the falling edge.
        for threshold in THRESHOLDS:
            for source in sources:
                stream.write(open(source).read().replace("_ASAP7_75t_R", "_ASAP7_75t_" + threshold))
                stream.write("\n")


def defined_modules(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def run_one(command, log, timeout):
    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT)
        status = result.returncode
    except FileNotFoundError as error:
        return "error", str(error), 0.0
    except subprocess.TimeoutExpired:
        return "error", "no verdict after %d s" % timeout, float(timeout)
    lines = open(log, errors="replace").read().splitlines()
    if status == 0 and "BENCH PASS" in lines:
        return "pass", "", time.time() - start
    if "BENCH FAIL" in lines:
        first = next((line for line in lines if "MISMATCH" in line or "FAIL" in line), "BENCH FAIL")
        return "fail", first.strip(), time.time() - start
    return "error", "status %d and no verdict" % status, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit status 0: every run passes; "
                                     "1: a run fails; 2: a run did not run or gave no verdict.")
    parser.add_argument("netlist", help="the top's netlist, with the block as an instance")
    parser.add_argument("--block-netlist", required=True, help="the hardened block's netlist")
    parser.add_argument("--work", required=True, help="folder for the cell models, file list and logs")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {sources}, {cells} and {plusargs} in place of its inputs")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each run")
    parser.add_argument("--only", help="one run's plusargs, in place of all of design.json's")
    args = parser.parse_args()

    for path in (args.netlist, args.block_netlist):
        if not os.path.isfile(path):
            print("netlist bench: no file %s" % path)
            return 2
    design = json.load(open(os.path.join(ROOT, "design.json")))
    bench = design["bench"]
    runs = [args.only] if args.only else bench["plusargs"]
    if not runs:
        print("netlist bench: design.json lists no runs")
        return 2

    # Levels: the top places the block, which only the block's netlist defines
    top_text = open(args.netlist, errors="replace").read()
    top_modules = defined_modules(top_text)
    block_modules = defined_modules(open(args.block_netlist, errors="replace").read())
    if top_modules & block_modules:
        print("netlist bench: %s and %s both define %s" % (args.netlist, args.block_netlist,
                                                           " ".join(sorted(top_modules & block_modules))))
        return 2
    if not any(re.search(r"^\s*%s\s+\S+\s*\(" % re.escape(module), top_text, re.M) for module in block_modules):
        print("netlist bench: %s places no module of %s" % (args.netlist, args.block_netlist))
        return 2

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    cells = os.path.join(work, "cells.v")
    try:
        write_cell_models(args.platform, cells)
    except (OSError, FileNotFoundError) as error:
        print("netlist bench: %s" % error)
        return 2
    # The bench's files in design.json's order, with the netlists in place of
    # the RTL, whose package the bench and the macro models import. A bench
    # file that defines a module of the netlists stays out.
    netlist_modules = top_modules | block_modules
    bench_files = []
    for path in bench["files"]:
        clash = defined_modules(open(os.path.join(ROOT, path), errors="replace").read()) & netlist_modules
        if clash:
            print("netlist bench: %s left out, the netlists define %s" % (path, " ".join(sorted(clash))))
        else:
            bench_files.append(path)
    sources = os.path.join(work, "sources.f")
    with open(sources, "w") as stream:
        for path in PACKAGES:
            stream.write(os.path.join(ROOT, path) + "\n")
        for path in bench_files:
            if path.startswith("tb/macros/"):
                stream.write(os.path.join(ROOT, path) + "\n")
        stream.write(os.path.abspath(args.netlist) + "\n")
        stream.write(os.path.abspath(args.block_netlist) + "\n")
        for path in bench_files:
            if not path.startswith("tb/macros/"):
                stream.write(os.path.join(ROOT, path) + "\n")

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for plusargs in runs:
            name = plusargs.replace("+test=", "").replace(",", "_").replace("+", "").replace("=", "_")
            command = (args.simulate.replace("{sources}", sources).replace("{cells}", cells)
                       .replace("{plusargs}", plusargs))
            jobs[plusargs] = pool.submit(run_one, command, os.path.join(work, name + ".log"), args.timeout)
    results = {plusargs: job.result() for plusargs, job in jobs.items()}

    worst = 0
    for plusargs, (verdict, text, seconds) in results.items():
        print("%-5s %s (%.0f s)%s" % (verdict.upper(), plusargs, seconds, ": " + text if text else ""))
        worst = max(worst, {"pass": 0, "fail": 1, "error": 2}[verdict])
    passed = sum(1 for verdict, _, _ in results.values() if verdict == "pass")
    print("%s: %d of %d runs pass" % (args.netlist, passed, len(results)))
    return worst


if __name__ == "__main__":
    sys.exit(main())
