"""Test-mode reset bypass case on kit cells, in Verilator as the netlist simulation builds it and in Icarus."""
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASE = os.path.join(ROOT, "tests", "cases", "gatesim")
TOP = "bypass_pair_tb"
VERILATOR_STARTS = {
    "seed1": ["+verilator+rand+reset+2", "+verilator+seed+1"],
    "seed2": ["+verilator+rand+reset+2", "+verilator+seed+2"],
    "seed3": ["+verilator+rand+reset+2", "+verilator+seed+3"],
    "ones": ["+verilator+rand+reset+1"],
}
VARIANTS = {"class": [], "pin_process": ["PIN_PROCESS"]}


# Cell models from Liberty

def liberty_text(platform_dir):
    texts = []
    for path in sorted(glob.glob(os.path.join(platform_dir, "lib", "NLDM", "asap7sc7p5t_*_RVT_TT_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            texts.append(stream.read())
    if not texts:
        raise FileNotFoundError("no RVT TT Liberty in %s/lib/NLDM" % platform_dir)
    return "\n".join(texts)


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:index]
    raise ValueError("unbalanced group")


def top_level(body):
    """The body with its nested groups removed."""
    kept, depth = [], 0
    for char in body:
        depth += char == "{"
        if depth == 0:
            kept.append(char)
        depth -= char == "}"
    return "".join(kept)


def attribute(body, name):
    found = re.search(r"\b%s\s*:\s*\"?([^\";]+)\"?\s*;" % name, top_level(body))
    return found.group(1).strip() if found else None


def expression(text):
    if re.search(r"\w\s+\w", text):
        raise ValueError("implicit AND in %r" % text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def edge(pin):
    if not re.fullmatch(r"!?\w+", pin):
        raise ValueError("edge on %r" % pin)
    return "negedge %s" % pin[1:] if pin.startswith("!") else "posedge %s" % pin


def cell_model(library, name):
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), library)
    if not start:
        raise KeyError("cell %s is not in the Liberty" % name)
    body = group_body(library, start.start())
    if re.search(r"\b(latch|statetable|bus|bundle)\s*\(", body):
        raise ValueError("cell %s is not a plain gate or flop" % name)
    ports, stores, lines = [], [], []
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        pin_body = group_body(body, pin.start())
        direction = attribute(pin_body, "direction")
        if direction not in ("input", "output"):
            raise ValueError("pin %s of %s is %s" % (pin.group(1), name, direction))
        ports.append("%s wire %s" % (direction, pin.group(1)))
        function = attribute(pin_body, "function")
        if direction == "output":
            lines.append("assign %s = %s;" % (pin.group(1), expression(function)))
    for flop in re.finditer(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", body):
        flop_body = group_body(body, flop.start())
        state, inverse = flop.groups()
        events, forced = [edge(attribute(flop_body, "clocked_on"))], ""
        for kind, level in (("clear", "1'b0"), ("preset", "1'b1")):
            pin = attribute(flop_body, kind)
            if pin:
                events.append(edge(pin))
                forced += "if (%s) %s <= %s; else " % (expression(pin), state, level)
        # A reset held from time 0 makes no edge, so the flop also wakes once at the start.
        if forced:
            stores += ["reg power_on = 0;", "initial power_on = 1;"]
            events.append("posedge power_on")
        stores += ["reg %s;" % state, "wire %s = ~%s;" % (inverse, state),
                  "always @(%s) %s%s <= %s;" % (" or ".join(events), forced, state,
                                                expression(attribute(flop_body, "next_state")))]
    return "module %s(%s);\n  %s\nendmodule\n" % (name, ", ".join(ports), "\n  ".join(stores + lines))


def write_models(platform_dir, netlist, path):
    cells = sorted(set(re.findall(r"\b\w+_ASAP7_75t_[RLS]+\b", open(netlist).read())))
    library = liberty_text(platform_dir)
    with open(path, "w") as stream:
        stream.write("`timescale 1ns/1ps\n")
        for cell in cells:
            stream.write(cell_model(library, cell))


# Simulators

def verdict(output):
    lines = [line for line in output.splitlines() if line.startswith(("CASE ", "MISMATCH "))]
    final = next((line for line in reversed(lines) if line.startswith("CASE ")), "CASE FAIL: no verdict")
    first = next((line for line in lines if line.startswith("MISMATCH ")), "")
    return final.startswith("CASE PASS"), final, first


def run(command, log, cwd):
    with open(log, "w") as stream:
        done = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        stream.write(" ".join(command) + "\n" + done.stdout)
    return done


def verilator(sources, defines, folder, jobs):
    # The netlist simulation's own flags, without its probes and cell folding
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "--top-module", TOP, "-o", "case", "--Mdir", os.path.join(folder, "obj"),
               "-j", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    command += ["-D%s" % define for define in defines] + sources
    done = run(command, os.path.join(folder, "build.log"), folder)
    if done.returncode:
        raise RuntimeError("Verilator build failed, see %s/build.log" % folder)
    results = {}
    for start, plusargs in VERILATOR_STARTS.items():
        done = run([os.path.join(folder, "obj", "case")] + plusargs, os.path.join(folder, "run.%s.log" % start), folder)
        results[start] = verdict(done.stdout)
    return results


def icarus(sources, defines, folder):
    program = os.path.join(folder, "case.vvp")
    command = ["iverilog", "-g2012", "-s", TOP, "-o", program] + ["-D%s" % define for define in defines] + sources
    done = run(command, os.path.join(folder, "build.log"), folder)
    if done.returncode:
        raise RuntimeError("Icarus build failed, see %s/build.log" % folder)
    done = run(["vvp", "-n", program], os.path.join(folder, "run.log"), folder)
    return {"": verdict(done.stdout)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append",
                        help="default: bypass_pair.v and bypass_pair_mapped.v of tests/cases/gatesim")
    parser.add_argument("--out", default="/var/cache/sch-build/gatesim/case")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    netlists = args.netlist or [os.path.join(CASE, name) for name in ("bypass_pair.v", "bypass_pair_mapped.v")]
    platform_dir = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

    outcome = {}
    for netlist in netlists:
        name = os.path.splitext(os.path.basename(netlist))[0]
        models = os.path.join(args.out, name, "cells.v")
        os.makedirs(os.path.dirname(models), exist_ok=True)
        write_models(platform_dir, netlist, models)
        sources = [models, os.path.abspath(netlist), os.path.join(CASE, "bypass_pair_tb.sv")]
        for variant, defines in VARIANTS.items():
            for simulator in ("verilator", "icarus"):
                folder = os.path.join(args.out, name, "%s_%s" % (simulator, variant))
                os.makedirs(folder, exist_ok=True)
                if simulator == "verilator":
                    results = verilator(sources, defines, folder, args.jobs)
                else:
                    results = icarus(sources, defines, folder)
                for start, (passed, final, first) in results.items():
                    outcome[name, simulator, variant, start] = passed
                    label = "%-20s %-9s %-11s %-5s" % (name, simulator, variant, start)
                    print("%s  %s" % (label, final))
                    if first:
                        print("%s  first: %s" % (" " * len(label), first))

    if not all(passed for (_, simulator, _, _), passed in outcome.items() if simulator == "icarus"):
        print("GATESIM CASE FAIL: Icarus fails too, so the netlist or the bench is wrong")
        return 2
    wrong = sorted({variant for (_, simulator, variant, _), passed in outcome.items()
                    if simulator == "verilator" and not passed})
    if wrong:
        print("GATESIM CASE FAIL: Verilator is wrong with the pins set by %s: bypass outputs that Icarus "
              "updates when rst_n rises keep their old value" % " and ".join(wrong))
        return 1
    print("GATESIM CASE PASS: Verilator and Icarus agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
