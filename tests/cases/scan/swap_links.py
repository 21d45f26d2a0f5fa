#!/usr/bin/env python3
"""Copy of a netlist with the scan inputs of two chain flops swapped, as a recipe names them."""
import re
import sys


def chain_flops(path):
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = chains.setdefault(int(words[1]), [])
        elif not re.match(r"scan_(in|out)\[", words[0]) and "(lockup" not in line:
            current.append(words[0].replace("\\", ""))
    return chains


def main():
    netlist, chain_list, recipe, output = sys.argv[1:5]
    chains = chain_flops(chain_list)
    names = []
    for line in open(recipe):
        words = line.split("#")[0].split()
        if words and words[0] == "swap":
            for place in words[1:3]:
                chain, position = (int(value) for value in place.split(":"))
                names.append(chains[chain][position])
    if len(names) != 2:
        sys.exit("%s: one swap line with two CHAIN:POSITION places is needed" % recipe)

    # Instances read "MASTER NAME (.PIN(NET), ...);", escaped names ending in a space
    text = open(netlist).read()
    spans = []
    for name in names:
        escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
        match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\(.*?\);", text, re.M | re.S)
        if not match:
            sys.exit("%s: no instance %s" % (netlist, name))
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(0))
        spans.append((match.start() + pin.start(1), match.start() + pin.end(1), pin.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = (text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:])
    open(output, "w").write(text)
    print("%s: SI of %s and %s swapped (%s, %s)" % (output, names[0], names[1], first_net.strip(), second_net.strip()))


if __name__ == "__main__":
    main()
