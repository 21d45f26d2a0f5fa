#!/usr/bin/env python3
"""Copies of the two netlists with the scan inputs of two chain flops swapped, as a recipe names them."""
import argparse
import os
import re
import sys

LEVELS = ("top", "block")


def chain_flops(path):
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = chains.setdefault(int(words[1]), [])
        elif "(lockup" not in line:
            current.append(words[0].replace("\\", ""))
    # Each chain starts at a scan input, the top's at the block's scan output,
    # and ends at a scan output
    return {index: entries[1:-1] for index, entries in chains.items()}


def read_recipe(path):
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) == 4 and words[0] == "swap" and words[1] in LEVELS:
            places = [tuple(int(value) for value in place.split(":")) for place in words[2:4]]
            return words[1], places
    sys.exit("%s: one line 'swap LEVEL CHAIN:POSITION CHAIN:POSITION' is needed, LEVEL one of %s"
             % (path, " ".join(LEVELS)))


def swap_scan_inputs(text, names, netlist):
    # Instances read "MASTER NAME (.PIN(NET), ...);", escaped names ending in a space
    spans = []
    for name in names:
        escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
        match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\(.*?\);", text, re.M | re.S)
        if not match:
            sys.exit("%s: no instance %s" % (netlist, name))
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(0))
        if not pin:
            sys.exit("%s: %s has no scan input" % (netlist, name))
        spans.append((match.start() + pin.start(1), match.start() + pin.end(1), pin.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    swapped = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    return swapped, first_net.strip(), second_net.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the top's netlist")
    parser.add_argument("chains", help="the top's chain list")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-chains", required=True)
    parser.add_argument("recipe")
    parser.add_argument("output", help="folder for top.v and block.v")
    args = parser.parse_args()

    level, places = read_recipe(args.recipe)
    netlists = {"top": args.netlist, "block": args.block_netlist}
    chains = chain_flops(args.chains if level == "top" else args.block_chains)
    names = []
    for chain, position in places:
        if chain not in chains or not 0 <= position < len(chains[chain]):
            sys.exit("%s: the %s has no flop %d on chain %d" % (args.recipe, level, position, chain))
        names.append(chains[chain][position])

    os.makedirs(args.output, exist_ok=True)
    text, first_net, second_net = swap_scan_inputs(open(netlists[level]).read(), names, netlists[level])
    for each in LEVELS:
        output = os.path.join(args.output, each + ".v")
        if os.path.lexists(output):
            os.remove(output)
        if each == level:
            open(output, "w").write(text)
        else:
            os.symlink(os.path.abspath(netlists[each]), output)
    print("%s: SI of %s and %s swapped in the %s (%s, %s)" % (args.output, names[0], names[1], level,
                                                             first_net, second_net))


if __name__ == "__main__":
    main()
