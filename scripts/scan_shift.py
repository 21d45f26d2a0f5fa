#!/usr/bin/env python3
"""Scan shift of an sch netlist: a pattern through every chain, checked at its scan output."""
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
MACRO_MODELS = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram7_256x256.sv"]
BENCH = "tb/sch_scan_tb.sv"
CHAIN_COUNT = 16
THRESHOLDS = ["R", "L", "SL"]


def read_chains(path):
    stated = {}
    listed = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = int(words[1])
            stated[current] = int(words[2])
            listed[current] = 0
        elif current is not None and not re.match(r"scan_(in|out)\[", words[0]) and "(lockup" not in line:
            listed[current] += 1
    return stated, listed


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
        # function, so each is a copy under its own name.
        for threshold in THRESHOLDS:
            for source in sources:
                text = open(source).read()
                # Flop and latch outputs move 1 ns after the clock edge, so
                # that the edge has reached every flop through the zero-delay
                # clock buffers and gates before any scan input changes.
                if "_SEQ_" in os.path.basename(source):
                    text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #1 (\1, \2);", text)
                stream.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + threshold))
                stream.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit status 0: every chain shifts; "
                                     "1: a chain is broken; 2: the simulation did not run or gave no verdict.")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list written by the scan stitching (scan_chains.txt)")
    parser.add_argument("--work", required=True, help="folder for the cell models, file list and log")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {sources}, {cells} and {plusargs} in place of its inputs")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    # Inputs
    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            print("scan shift: no file %s" % path)
            return 2
    stated, listed = read_chains(args.chains)
    if sorted(stated) != list(range(CHAIN_COUNT)):
        print("scan shift: %s lists chains %s, not 0 to %d" % (args.chains, sorted(stated), CHAIN_COUNT - 1))
        return 2
    for index in range(CHAIN_COUNT):
        if stated[index] != listed[index]:
            print("scan shift: chain %d states %d flops and lists %d" % (index, stated[index], listed[index]))
            return 2

    # Files for the simulator
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    cells = os.path.join(work, "cells.v")
    try:
        write_cell_models(args.platform, cells)
    except (OSError, FileNotFoundError) as error:
        print("scan shift: %s" % error)
        return 2
    sources = os.path.join(work, "sources.f")
    with open(sources, "w") as stream:
        for path in MACRO_MODELS + [os.path.abspath(args.netlist), BENCH]:
            stream.write(os.path.join(ROOT, path) + "\n")
    plusargs = " ".join("+length%d=%d" % (index, stated[index]) for index in range(CHAIN_COUNT))
    command = (args.simulate.replace("{sources}", sources).replace("{cells}", cells)
               .replace("{plusargs}", plusargs))

    # Run
    log = os.path.join(work, "shift.log")
    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=ROOT)
        status = result.returncode
    except FileNotFoundError as error:
        print("scan shift: %s" % error)
        return 2
    except subprocess.TimeoutExpired:
        print("scan shift: no verdict after %d s" % args.timeout)
        return 2
    seconds = time.time() - start

    # Verdict, from the bench's own lines
    lines = open(log, errors="replace").read().splitlines()
    for line in lines:
        if "SCAN " in line:
            print(line[line.index("SCAN "):])
    passed = any(line.startswith("SCAN PASS") for line in lines)
    failed = any("SCAN FAIL" in line or "SCAN chain" in line and "wrong" in line for line in lines)
    print("%s: %s in %.0f s (log %s)" % (args.netlist, "pass" if status == 0 and passed else "FAIL", seconds, log))
    if status == 0 and passed:
        return 0
    if failed:
        return 1
    print("scan shift: the simulation ended with status %d and no verdict; its last lines:" % status)
    for line in lines[-20:]:
        print("    " + line)
    return 2


if __name__ == "__main__":
    sys.exit(main())
