#!/usr/bin/env python3
"""Scan shift of the sch netlists: a pattern through every chain, checked at its scan output."""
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
    """Each chain's stated flop count and its entries from start to end, lockup latches aside."""
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = chains[int(words[1])] = {"stated": int(words[2]), "entries": []}
        elif current is not None and "(lockup" not in line:
            current["entries"].append(words[0])
    return chains


def segment_errors(path, chains, start):
    if sorted(chains) != list(range(CHAIN_COUNT)):
        return ["%s lists chains %s, not 0 to %d" % (path, sorted(chains), CHAIN_COUNT - 1)]
    errors = []
    for index in range(CHAIN_COUNT):
        entries = chains[index]["entries"]
        ends = ["%s[%d]" % (start, index), "scan_out[%d]" % index]
        if len(entries) < 2 or [entries[0], entries[-1]] != ends:
            errors.append("%s: chain %d runs from %s to %s, not from %s to %s" % (
                path, index, entries[0] if entries else "nothing", entries[-1] if entries else "nothing", *ends))
        elif chains[index]["stated"] != len(entries) - 2:
            errors.append("%s: chain %d states %d flops and lists %d" % (
                path, index, chains[index]["stated"], len(entries) - 2))
    return errors


def block_instance(netlist, block_netlist):
    """The block's module and its one instance in the top's netlist."""
    top_text = open(netlist).read()
    block_modules = re.findall(r"^\s*module\s+(\w+)", open(block_netlist).read(), re.M)
    both = set(block_modules) & set(re.findall(r"^\s*module\s+(\w+)", top_text, re.M))
    if both:
        raise ValueError("%s and %s both define %s" % (netlist, block_netlist, " ".join(sorted(both))))
    found = [(module, name.lstrip("\\")) for module in block_modules
             for name in re.findall(r"^\s*%s\s+(\S+)\s*\(" % re.escape(module), top_text, re.M)]
    if len(found) != 1:
        raise ValueError("%s has %d instances of the modules of %s, not one" % (netlist, len(found), block_netlist))
    return found[0]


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
    parser.add_argument("netlist", help="the top's netlist, with the block as an instance")
    parser.add_argument("chains", help="the top's chain list written by the scan stitching (scan_chains.txt)")
    parser.add_argument("--block-netlist", required=True, help="the hardened block's netlist")
    parser.add_argument("--block-chains", required=True, help="the block's chain list")
    parser.add_argument("--work", required=True, help="folder for the cell models, file list and log")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {sources}, {cells} and {plusargs} in place of its inputs")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    args = parser.parse_args()

    # Inputs
    for path in (args.netlist, args.chains, args.block_netlist, args.block_chains):
        if not os.path.isfile(path):
            print("scan shift: no file %s" % path)
            return 2
    try:
        block, instance = block_instance(args.netlist, args.block_netlist)
    except ValueError as error:
        print("scan shift: %s" % error)
        return 2

    # A chain runs through the block's segment, from the top's scan input,
    # then through the top's, from the block's scan output.
    block_chains = read_chains(args.block_chains)
    top_chains = read_chains(args.chains)
    errors = (segment_errors(args.block_chains, block_chains, "scan_in")
              + segment_errors(args.chains, top_chains, instance + "/scan_out"))
    for error in errors:
        print("scan shift: %s" % error)
    if errors:
        return 2
    block_lengths = [block_chains[index]["stated"] for index in range(CHAIN_COUNT)]
    top_lengths = [top_chains[index]["stated"] for index in range(CHAIN_COUNT)]
    lengths = [block_length + top_length for block_length, top_length in zip(block_lengths, top_lengths)]
    print("scan shift: chains of %d to %d flops, %d to %d in %s (%s) and %d to %d in the top" % (
        min(lengths), max(lengths), min(block_lengths), max(block_lengths), block, instance,
        min(top_lengths), max(top_lengths)))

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
        for path in MACRO_MODELS + [os.path.abspath(args.netlist), os.path.abspath(args.block_netlist), BENCH]:
            stream.write(os.path.join(ROOT, path) + "\n")
    plusargs = " ".join("+length%d=%d" % (index, lengths[index]) for index in range(CHAIN_COUNT))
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
    print("%s with %s: %s in %.0f s (log %s)" % (args.netlist, args.block_netlist,
                                                  "pass" if status == 0 and passed else "FAIL", seconds, log))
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
