#!/usr/bin/env python3
"""Scan chains of sch counted whole, the boundary store's segment and the top's together."""
import argparse
import glob
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SPREAD_LIMIT = 0.05
BLOCK_INSTANCE = "u_store"
BUFFER_CELLS = re.compile(r"(BUF|HB)\w*x")
INVERTER_CELLS = re.compile(r"(INV|CKINV)\w*x")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


class Broken(Exception):
    pass


def read_segments(path):
    """{index: {"stated", "head", "tail", "flops"}}; the lockup latch is kept apart from the flops."""
    segments = {}
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) != 3 or not words[1].isdigit() or not words[2].isdigit():
                raise Broken("%s:%d: unreadable chain line: %s" % (path, number, line.strip()))
            current = {"stated": int(words[2]), "head": None, "tail": None, "flops": [], "latches": []}
            segments[int(words[1])] = current
        elif current is None:
            raise Broken("%s:%d: a name before any chain line" % (path, number))
        elif current["head"] is None:
            current["head"] = words[0]
        elif "(lockup" in line:
            current["latches"].append(words[0].replace("\\", ""))
            current["flops"].append(None)
        elif re.match(r"scan_out\[\d+\]$", words[0]):
            current["tail"] = words[0]
        elif current["tail"] is not None:
            raise Broken("%s:%d: %s after the chain's scan output" % (path, number, words[0]))
        else:
            current["flops"].append(words[0].replace("\\", ""))
    return segments


def net_name(text):
    text = text.strip()
    return text[1:].rstrip() if text.startswith("\\") else text


def net_list(text):
    """Bits of a connection, most significant first, as the netlist writes them."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_name(part) for part in re.findall(r"\\\S+|[^,\s]+", text[1:-1])]
    return [net_name(text)]


def read_ports(body):
    """{port: (direction, msb, lsb)} from a module's declarations; a scalar has msb None."""
    head = re.search(r";\s*\n\s*(?!input|output|inout|wire)[\w\\]\S*\s+[\w\\]\S*\s*\(", body)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 body[:head.start() + 1] if head else body):
        for name in names.split(","):
            ports[net_name(name)] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return ports


def read_module(path, module):
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise Broken("%s: no module %s" % (path, module))
    end = text.find("endmodule", start.end())
    if end < 0:
        raise Broken("%s: module %s has no end" % (path, module))
    body = text[start.start():end]
    if not read_ports(body):
        raise Broken("%s: module %s declares no port" % (path, module))
    return body


def read_netlist(path, module, block_ports):
    """Connections of the module's instances, bus pins of the block expanded to bits."""
    body = read_module(path, module)
    top_ports = read_ports(body)
    connections = {}
    cells = {}
    aliases = {}
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg)\b", statement):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^\s]+)\s*$", statement + " ")
            if not match:
                raise Broken("%s: unreadable assignment: %s" % (path, statement[:80]))
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise Broken("%s: unreadable statement: %s" % (path, statement[:80]))
        cell, instance = match.group(1), net_name(match.group(2))
        cells[instance] = cell
        for pin, value in re.findall(r"\.(\\\S+\s|\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(3)):
            if not value.strip():
                continue
            pin = net_name(pin)
            bits = net_list(value)
            if cell == block_ports["module"] and pin in block_ports["ports"]:
                direction, msb, lsb = block_ports["ports"][pin]
                if msb is None:
                    names = [pin]
                else:
                    step = -1 if msb >= lsb else 1
                    names = ["%s[%d]" % (pin, bit) for bit in range(msb, lsb + step, step)]
                if len(names) != len(bits):
                    raise Broken("%s: %s.%s has %d bits, the block's port %d" % (path, instance, pin, len(bits), len(names)))
                pairs = zip(names, bits)
            elif len(bits) == 1:
                pairs = [(pin, bits[0])]
            else:
                # The SRAMs' buses, which no chain passes through
                pairs = [("%s[%d]" % (pin, len(bits) - 1 - position), bit) for position, bit in enumerate(bits)]
            for name, net in pairs:
                connections.setdefault(net, []).append((instance, name))
    for net, other in aliases.items():
        connections.setdefault(other, []).extend(connections.pop(net, []))
        connections[other].append(("PORT", net))
    outputs = set()
    for name, (direction, msb, lsb) in top_ports.items():
        if direction != "output":
            continue
        if msb is None:
            outputs.add(name)
        else:
            outputs.update("%s[%d]" % (name, bit) for bit in range(min(msb, lsb), max(msb, lsb) + 1))
    return {"cells": cells, "connections": connections, "outputs": outputs, "block_outputs": {
        name for name, (direction, _, _) in block_ports["ports"].items() if direction == "output"}}


def sinks(netlist, net):
    """(sink, inversions) reached from a net through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inversions = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist["outputs"]:
            found.append((("PORT", current), inversions))
        for instance, pin in netlist["connections"].get(current, []):
            cell = netlist["cells"].get(instance, "")
            if instance == "PORT":
                if pin in netlist["outputs"]:
                    found.append((("PORT", pin), inversions))
                continue
            if pin in OUTPUT_PINS and instance != BLOCK_INSTANCE:
                continue
            if instance == BLOCK_INSTANCE and re.sub(r"\[\d+\]$", "", pin) in netlist["block_outputs"]:
                continue
            if pin == "A" and (BUFFER_CELLS.match(cell) or INVERTER_CELLS.match(cell)):
                output = netlist["output_of"].get(instance)
                if output is None:
                    found.append(((instance, pin), inversions))
                else:
                    queue.append((output, inversions + bool(INVERTER_CELLS.match(cell))))
            else:
                found.append(((instance, pin), inversions))
    return found


def check(paths, count):
    failures = []
    rows = []

    def fail(rule, message):
        failures.append((rule, message))

    # Segments
    block = read_segments(paths["block_chains"])
    top = read_segments(paths["top_chains"])
    for label, segments in (("block", block), ("top", top)):
        if sorted(segments) != list(range(count)):
            fail("count", "the %s lists segments %s, not 0 to %d" % (label, sorted(segments), count - 1))
        for index, segment in sorted(segments.items()):
            listed = len(segment["flops"]) - len(segment["latches"])
            if listed != segment["stated"]:
                fail("list", "%s segment %d states %d flops and lists %d" % (label, index, segment["stated"], listed))
            if segment["tail"] != "scan_out[%d]" % index:
                fail("ends", "%s segment %d ends at %s, not scan_out[%d]" % (label, index, segment["tail"], index))
    for index, segment in sorted(block.items()):
        if segment["head"] != "scan_in[%d]" % index:
            fail("ends", "block segment %d starts at %s, not scan_in[%d]" % (index, segment["head"], index))
        if segment["latches"]:
            fail("list", "block segment %d holds a lockup latch" % index)
    for index, segment in sorted(top.items()):
        if segment["head"] != "%s/scan_out[%d]" % (BLOCK_INSTANCE, index):
            fail("ends", "top chain %d starts at %s, not %s/scan_out[%d]" % (index, segment["head"], BLOCK_INSTANCE, index))

    # Top netlist
    block_ports = {"module": "sch_bstore", "ports": read_ports(read_module(paths["block_netlist"], "sch_bstore"))}
    netlist = read_netlist(paths["top_netlist"], "sch", block_ports)
    netlist["output_of"] = {}
    for net, pins in netlist["connections"].items():
        for instance, pin in pins:
            if pin == "Y" and (BUFFER_CELLS.match(netlist["cells"].get(instance, ""))
                               or INVERTER_CELLS.match(netlist["cells"].get(instance, ""))):
                netlist["output_of"][instance] = net
    driven = {}
    for net, pins in netlist["connections"].items():
        for instance, pin in pins:
            if pin in ("QN", "Q") or instance == BLOCK_INSTANCE:
                driven[(instance, pin)] = net

    def link(label, start, wanted, alone=True):
        net = start if isinstance(start, str) else driven.get(start)
        if net is None:
            return "%s is not connected" % label
        reached = sinks(netlist, net)
        found = [inversions for sink, inversions in reached if sink == wanted]
        if not found or alone and len(reached) > 1:
            names = ", ".join("/".join(sink) for sink, _ in reached[:4]) or "nothing"
            return "%s reaches %s, not %s%s" % (label, names, "/".join(wanted), " alone" if alone else "")
        # Dedicated scan pins keep their polarity; a flop's output may reach the port inverted.
        if alone and found[0] % 2:
            return "%s reaches %s through %d inverters" % (label, "/".join(wanted), found[0])
        return None

    for index in range(count):
        if index not in block or index not in top:
            continue
        segment = top[index]
        flops = [flop for flop in segment["flops"] if flop is not None]
        whole = len(block[index]["flops"]) + len(flops)
        problems = []
        port_in = "scan_in[%d]" % index
        problems.append(link("scan_in[%d]" % index, port_in, (BLOCK_INSTANCE, port_in)))
        first = (segment["flops"][0], "SI") if segment["flops"] and segment["flops"][0] else None
        if segment["flops"] and segment["flops"][0] is None:
            first = (segment["latches"][0], "D")
        wanted = first or ("PORT", "scan_out[%d]" % index)
        problems.append(link("%s/scan_out[%d]" % (BLOCK_INSTANCE, index), (BLOCK_INSTANCE, "scan_out[%d]" % index), wanted))
        if segment["flops"]:
            last_name = segment["flops"][-1] or segment["latches"][-1]
            last = (last_name, "QN" if segment["flops"][-1] else "Q")
            problems.append(link(last_name, last, ("PORT", "scan_out[%d]" % index), alone=False))
        for instance in flops:
            if instance not in netlist["cells"]:
                problems.append("%s of top chain %d is not in the netlist" % (instance, index))
                break
        problems = [problem for problem in problems if problem]
        for problem in problems:
            fail("netlist", "chain %d: %s" % (index, problem))
        rows.append((index, len(block[index]["flops"]), len(flops), len(segment["latches"]), whole, not problems))

    # Whole lengths
    if rows:
        lengths = [row[4] for row in rows]
        spread = max(lengths) / min(lengths) - 1 if min(lengths) else float("inf")
        if spread > SPREAD_LIMIT:
            fail("balance", "whole chains of %d to %d flops, %.2f%% apart (at most %.0f%%)"
                 % (min(lengths), max(lengths), 100 * spread, 100 * SPREAD_LIMIT))
    else:
        spread = None
    return failures, rows, spread


def read_count(settings):
    match = re.search(r"^\s*set\s+scan_chain_count\s+(\d+)", open(settings).read(), re.M)
    if not match:
        raise Broken("%s: no scan_chain_count" % settings)
    return int(match.group(1))


def run(paths, settings):
    for path in list(paths.values()) + [settings]:
        if not os.path.isfile(path):
            raise Broken("no file %s" % path)
    return check(paths, read_count(settings))


def case_paths(case_dir, good_dir):
    names = {"block_chains": "block_chains.txt", "top_chains": "top_chains.txt",
             "top_netlist": "top.v", "block_netlist": "block.v"}
    return {key: os.path.join(case_dir if os.path.exists(os.path.join(case_dir, name)) else good_dir, name)
            for key, name in names.items()}


def self_test(case_root):
    good_dir = os.path.join(case_root, "good")
    settings = os.path.join(case_root, "settings.tcl")
    results = []
    for case_dir in sorted(glob.glob(os.path.join(case_root, "*/"))):
        name = os.path.basename(case_dir.rstrip("/"))
        try:
            failures, _, _ = run(case_paths(case_dir, good_dir), settings)
        except (Broken, OSError) as error:
            failures = [("run", str(error))]
        rules = sorted({rule for rule, _ in failures})
        if name == "good":
            ok = not failures
            expected = "pass"
        else:
            expected = "fail on " + name.split("_")[1]
            ok = name.split("_")[1] in rules
        results.append(ok)
        print("%-24s expected %-16s got %-24s %s" % (name, expected, ",".join(rules) or "pass", "ok" if ok else "WRONG"))
        for rule, message in failures[:2]:
            print("    %s: %s" % (rule, message))
    if not results:
        print("no cases in %s" % case_root)
        return 1
    return 0 if all(results) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block-chains", default="build/sch_bstore/scan_chains.txt")
    parser.add_argument("--top-chains", default="build/sch/scan_chains.txt")
    parser.add_argument("--top-netlist", default="build/sch/6_final.v")
    parser.add_argument("--block-netlist", default="build/sch_bstore/6_final.v",
                        help="for the bit order of the block's bus pins")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "setup.tcl"))
    parser.add_argument("--self-test", metavar="CASE_DIR")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.self_test)
    paths = {"block_chains": args.block_chains, "top_chains": args.top_chains,
             "top_netlist": args.top_netlist, "block_netlist": args.block_netlist}
    try:
        failures, rows, spread = run(paths, args.settings)
    except (Broken, OSError) as error:
        print("FAIL run: %s" % error)
        print("scan chains whole: FAIL")
        return 1

    print("%5s %6s %6s %6s %6s  %s" % ("chain", "block", "top", "latch", "whole", "netlist"))
    for index, block_flops, top_flops, latches, whole, linked in rows:
        print("%5d %6d %6d %6d %6d  %s" % (index, block_flops, top_flops, latches, whole, "linked" if linked else "BROKEN"))
    if spread is not None:
        lengths = [row[4] for row in rows]
        print("whole chains %d to %d flops, longest/shortest - 1 = %.2f%% (at most %.0f%%)"
              % (min(lengths), max(lengths), 100 * spread, 100 * SPREAD_LIMIT))
    for rule, message in failures:
        print("FAIL %s: %s" % (rule, message))
    print("scan chains whole: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
