#!/usr/bin/env python3
"""Floorplan rules of the two levels: the boundary store's layout, the top's, and the block in its place."""
import argparse
import glob
import os
import re
import sys

from check_floorplan import (PHYSICAL_ONLY, SIGNAL_LAYERS, component_box, overlaps, read_def_vias, read_lef_routing,
                             read_lef_sizes, read_settings, routed_shapes)

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BLOCK_MASTER = "sch_bstore"
BLOCK_INSTANCE = "u_store"
LOW_LAYERS = {"M1", "M2", "M3", "M4"}
SUPPLY_NETS = ("VDD", "VSS")
# Ports 0 to 3 hold queue entry bits 0 to 1219, 305 bits a port.
WEST_ENTRY_BITS = 1220
WEST_PORTS = 4


SLVT_LIMIT = 0.25


class Broken(Exception):
    pass


def block_side(name):
    """The block edge that the plan gives a pin."""
    match = re.match(r"queue_entry\[(\d+)\]$", name)
    if match:
        return "west" if int(match.group(1)) < WEST_ENTRY_BITS else "east"
    match = re.match(r"queue_(push|credit)\[(\d+)\]$", name)
    if match:
        return "west" if int(match.group(2)) < WEST_PORTS else "east"
    if re.match(r"(set_open|oldest_seq|base_seq|occupancy|error_)", name) or name in ("clk", "rst_n"):
        return "north"
    if re.match(r"(task_|scan_in\[|scan_out\[|scan_en$)", name):
        return "south"
    return None


def top_side(name):
    """The die edge that the requirements give a top pin."""
    match = re.match(r"core(\d)_", name)
    if match:
        return "west" if int(match.group(1)) < 4 else "east"
    if re.match(r"(prs_|ring_)", name) or name in ("clk", "rst_n"):
        return "north"
    if re.match(r"(pf_|scan_|test_mode$)", name):
        return "south"
    return None


def orient_point(x, y, width, height, orient):
    """A point of a box of width x height in its own frame, in the frame of its placement's lower left corner."""
    return {
        "N": (x, y), "FN": (width - x, y), "S": (width - x, height - y), "FS": (x, height - y),
        "W": (height - y, x), "FW": (y, x), "E": (y, width - x), "FE": (height - y, width - x),
    }[orient]


def orient_box(box, width, height, orient):
    x1, y1 = orient_point(box[0], box[1], width, height, orient)
    x2, y2 = orient_point(box[2], box[3], width, height, orient)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_layout(path):
    """Die, components and pins with all their shapes, and the DEF's vias; wires are streamed apart."""
    if not os.path.isfile(path):
        raise Broken("no file %s" % path)
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not units or not die:
        raise Broken("%s: no units or die area" % path)
    scale = float(units.group(1))
    xy = [float(v) / scale for v in re.findall(r"-?\d+", die.group(1))]
    layout = {"units": scale, "die": (min(xy[0::2]), min(xy[1::2]), max(xy[0::2]), max(xy[1::2])),
              "components": [], "pins": []}

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Broken("%s: no components" % path)
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        name = head.group(1).replace("\\", "")
        if placed:
            layout["components"].append((name, head.group(2), float(placed.group(2)) / scale,
                                         float(placed.group(3)) / scale, placed.group(4)))
        else:
            layout["components"].append((name, head.group(2), None, None, None))

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        pin = {"name": head.group(1).replace("\\", ""), "net": head.group(2).replace("\\", ""),
               "use": use.group(1) if use else "SIGNAL", "shapes": [], "location": None}
        for port in (re.split(r"\+\s+PORT\b", entry)[1:] or [entry]):
            placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not placed:
                continue
            x, y = float(placed.group(1)) / scale, float(placed.group(2)) / scale
            pin["location"] = pin["location"] or (x, y)
            for layer, *numbers in re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
                                              r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                box = orient_box([float(v) / scale for v in numbers], 0, 0, placed.group(3))
                pin["shapes"].append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
        layout["pins"].append(pin)
    layout["vias"] = read_def_vias(text, scale)
    return layout


def settle(value, name):
    try:
        return float(value)
    except (TypeError, ValueError):
        raise Broken("setting %s is %r, not a number" % (name, value))


def check(block_path, top_path, settings_paths, platform_dir):
    failures = []
    notes = []

    def fail(rule, message):
        failures.append((rule, message))

    # Plan
    shared, top_plan, block_plan = (read_settings(path) for path in settings_paths)
    top_margin = settle(shared.get("top_core_margin"), "top_core_margin")
    top_core = (top_margin, top_margin, top_margin + settle(shared.get("top_core_width"), "top_core_width"),
                top_margin + settle(shared.get("top_core_height"), "top_core_height"))
    block_size = (settle(shared.get("block_width"), "block_width"), settle(shared.get("block_height"), "block_height"))
    block_margin = settle(block_plan.get("core_margin"), "core_margin")
    limit = settle(shared.get("place_utilisation_limit"), "place_utilisation_limit")
    top_layer = shared.get("max_routing_layer")
    if top_layer not in SIGNAL_LAYERS:
        raise Broken("max_routing_layer is %r" % top_layer)
    size = settle(top_plan.get("keepout_size"), "keepout_size")
    centre = top_plan.get("keepout_centre")
    if not isinstance(centre, list) or len(centre) != 2:
        raise Broken("keepout_centre is %r" % centre)
    centre_x = top_core[0] + settle(centre[0], "keepout_centre") * (top_core[2] - top_core[0])
    centre_y = top_core[1] + settle(centre[1], "keepout_centre") * (top_core[3] - top_core[1])
    keepout = (centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2)
    notes.append("keep-out (%.2f %.2f) to (%.2f %.2f)" % keepout)

    block = read_layout(block_path)
    top = read_layout(top_path)
    sizes, _ = read_lef_sizes(platform_dir)
    block_die = block["die"]
    sizes[BLOCK_MASTER] = (block_die[2] - block_die[0], block_die[3] - block_die[1])

    # Dies
    planned_top = (0.0, 0.0, top_core[2] + top_margin, top_core[3] + top_margin)
    for label, die, planned in (("top", top["die"], planned_top), ("block", block_die, (0.0, 0.0) + block_size)):
        notes.append("%s die %.2f x %.2f um" % (label, die[2] - die[0], die[3] - die[1]))
        if any(abs(a - b) > 0.001 for a, b in zip(die, planned)):
            fail("die", "%s die (%.3f %.3f) to (%.3f %.3f), planned (%.3f %.3f) to (%.3f %.3f)" % ((label,) + die + planned))

    # Utilisation
    block_core_area = (block_size[0] - 2 * block_margin) * (block_size[1] - 2 * block_margin)
    top_core_area = (top_core[2] - top_core[0]) * (top_core[3] - top_core[1])
    areas = {}
    for label, layout in (("block", block), ("top", top)):
        cells = macros = 0.0
        for name, master, x, y, orient in layout["components"]:
            if master not in sizes:
                fail("lef", "%s %s: no size for %s" % (label, name, master))
                continue
            if x is None:
                fail("placement", "%s %s is not placed" % (label, name))
            area = sizes[master][0] * sizes[master][1]
            if master.startswith("fakeram") or master == BLOCK_MASTER:
                macros += area
            elif not master.startswith(PHYSICAL_ONLY):
                cells += area
        areas[label] = (cells, macros)
    # SLVT share of the standard cells
    for label, layout in (("block", block), ("top", top)):
        cells = [master for _, master, *_ in layout["components"]
                 if master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) and not master.startswith(PHYSICAL_ONLY)]
        slvt = sum(1 for master in cells if master.endswith("_SL"))
        share = slvt / len(cells) if cells else 0.0
        notes.append("SLVT %s: %d of %d cells, %.1f%%" % (label, slvt, len(cells), 100 * share))
        if share > SLVT_LIMIT:
            fail("slvt", "%s has %.1f%% SLVT cells, above %.0f%%" % (label, 100 * share, 100 * SLVT_LIMIT))

    # The SRAMs fill half of the block's core by design, so the rule holds the
    # standard cells' share of the rows outside the macros.
    block_area = sizes[BLOCK_MASTER][0] * sizes[BLOCK_MASTER][1]
    shares = [("block", areas["block"][0], block_core_area - areas["block"][1]),
              ("top", areas["top"][0], top_core_area - areas["top"][1]),
              ("die", areas["top"][0] + areas["block"][0],
               top_core_area - (areas["top"][1] - block_area) - areas["block"][1])]
    for label, used, free_area in shares:
        share = used / free_area
        notes.append("cell density %s: %.0f um2 of cells in %.0f um2 outside the macros, %.1f%%" % (label, used, free_area, 100 * share))
        if share > limit:
            fail("utilisation", "%s cell density at %.1f%%, above %.0f%%" % (label, 100 * share, 100 * limit))

    # The block in its place
    placed = [c for c in top["components"] if c[1] == BLOCK_MASTER]
    if [c[0] for c in placed] != [BLOCK_INSTANCE]:
        raise Broken("%s: instances of %s are %s, not %s alone" % (top_path, BLOCK_MASTER, [c[0] for c in placed], BLOCK_INSTANCE))
    instance = placed[0]
    if instance[2] is None:
        raise Broken("%s is not placed" % BLOCK_INSTANCE)
    store = component_box(instance, sizes)
    origin = shared.get("block_origin")
    notes.append("%s %s at (%.3f %.3f), planned (%s)" % (BLOCK_INSTANCE, instance[4], store[0], store[1],
                                                        " ".join(origin) if isinstance(origin, list) else origin))
    die = top["die"]
    if store[0] < die[0] or store[1] < die[1] or store[2] > die[2] or store[3] > die[3]:
        fail("inside", "%s (%.2f %.2f) to (%.2f %.2f) leaves the die" % ((BLOCK_INSTANCE,) + store))
    if overlaps(store, keepout):
        fail("keepout", "%s (%.2f %.2f) to (%.2f %.2f) reaches into the keep-out" % ((BLOCK_INSTANCE,) + store))
    else:
        gap = max(keepout[0] - store[2], store[0] - keepout[2], keepout[1] - store[3], store[1] - keepout[3])
        notes.append("%s clear of the keep-out by %.2f um" % (BLOCK_INSTANCE, gap))

    # Cells in the keep-out
    inside = [c for c in top["components"] if c[2] is not None and c[1] in sizes and overlaps(component_box(c, sizes), keepout)]
    for name, master, *_ in inside[:5]:
        fail("keepout", "%s (%s) lies in the keep-out" % (name, master))
    if len(inside) > 5:
        fail("keepout", "%d more cells in the keep-out" % (len(inside) - 5))

    # Block pins on their edges
    top_index = SIGNAL_LAYERS.index(top_layer)
    for label, layout in (("block", block), ("top", top)):
        for pin in layout["pins"]:
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for layer, _ in pin["shapes"]:
                if layer not in SIGNAL_LAYERS or SIGNAL_LAYERS.index(layer) > top_index:
                    fail("layers", "%s pin %s on %s" % (label, pin["name"], layer))
    counts = {}
    for pin in block["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            fail("pins", "block pin %s is not placed" % pin["name"])
            continue
        x, y = pin["location"]
        distances = {"west": x - block_die[0], "east": block_die[2] - x, "south": y - block_die[1], "north": block_die[3] - y}
        side = min(distances, key=distances.get)
        wanted = block_side(pin["name"])
        counts[side] = counts.get(side, 0) + 1
        if wanted is None:
            fail("pins", "block pin %s has no edge in the plan" % pin["name"])
        elif side != wanted:
            fail("pins", "block pin %s is on the %s edge, not the %s" % (pin["name"], side, wanted))
    notes.append("block pins: " + ", ".join("%d %s" % (counts[side], side) for side in sorted(counts)))

    # Top pins on their edges
    counts = {}
    top_die = top["die"]
    for pin in top["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            fail("pins", "top pin %s is not placed" % pin["name"])
            continue
        x, y = pin["location"]
        distances = {"west": x - top_die[0], "east": top_die[2] - x, "south": y - top_die[1], "north": top_die[3] - y}
        side = min(distances, key=distances.get)
        wanted = top_side(pin["name"])
        counts[side] = counts.get(side, 0) + 1
        if wanted is None:
            fail("pins", "top pin %s has no edge in the requirements" % pin["name"])
        elif side != wanted:
            fail("pins", "top pin %s is on the %s edge, not the %s" % (pin["name"], side, wanted))
    notes.append("top pins: " + ", ".join("%d %s" % (counts[side], side) for side in sorted(counts)))

    # Macro orientations
    # Every macro keeps the kit's row orientation: R0 or its mirror MY, which
    # only turns its pins to face the other way.
    for label, layout in (("block", block), ("top", top)):
        for name, master, x, y, orient in layout["components"]:
            if (master.startswith("fakeram") or master == BLOCK_MASTER) and orient not in ("N", "FN"):
                fail("orientation", "%s macro %s stands %s" % (label, name, orient))
            if master == BLOCK_MASTER and orient != "N":
                fail("orientation", "%s stands %s, not R0" % (name, orient))

    # Wires
    # A routed DEF holds millions of wires, so they are streamed, not held.
    widths, lef_vias = read_lef_routing(platform_dir)
    straps = {net: [] for net in SUPPLY_NETS}
    for pin in top["pins"]:
        if pin["net"] in straps:
            straps[pin["net"]] += [box for layer, box in pin["shapes"] if layer == "M9"]
    for label, path, layout in (("block", block_path, block), ("top", top_path, top)):
        vias = dict(lef_vias, **layout["vias"])
        signal_shapes = 0
        high = []
        low = []
        unknown = set()
        for section, net, layer, box in routed_shapes(path, layout["units"], widths, vias):
            if layer is None:
                unknown.add(box)
                continue
            if section == "NETS":
                signal_shapes += 1
                if layer not in SIGNAL_LAYERS or SIGNAL_LAYERS.index(layer) > top_index:
                    high.append((net, layer, box))
            if label == "top" and layer in LOW_LAYERS and overlaps(box, keepout):
                low.append((section, net, layer, box))
            if label == "top" and section == "SPECIALNETS" and layer == "M9" and net in straps:
                straps[net].append(box)
        notes.append("%s wires: %d signal shapes, %d above %s%s" % (label, signal_shapes, len(high), top_layer,
                     ", %d on M1 to M4 in the keep-out" % len(low) if label == "top" else ""))
        for via in sorted(unknown):
            fail("layers", "%s via %s is defined neither in the LEF nor in the DEF" % (label, via))
        for net, layer, box in high[:5]:
            fail("layers", "%s signal net %s on %s at (%.2f %.2f)" % (label, net, layer, box[0], box[1]))
        if len(high) > 5:
            fail("layers", "%d more %s signal shapes above %s" % (len(high) - 5, label, top_layer))
        for section, net, layer, box in low[:5]:
            fail("keepout", "%s %s on %s at (%.2f %.2f) in the keep-out" % (section, net, layer, box[0], box[1]))
        if len(low) > 5:
            fail("keepout", "%d more shapes on M1 to M4 in the keep-out" % (len(low) - 5))

    # Block supply straps under the top's
    # A strap pin is written as several rectangles along it; they are joined first.
    width, height = sizes[BLOCK_MASTER]
    block_straps = {}
    for pin in block["pins"]:
        if pin["net"] not in SUPPLY_NETS:
            continue
        for layer, box in pin["shapes"]:
            if layer != "M9":
                continue
            local = (box[0] - block_die[0], box[1] - block_die[1], box[2] - block_die[0], box[3] - block_die[1])
            turned = orient_box(local, width, height, instance[4])
            placed_box = (store[0] + turned[0], store[1] + turned[1], store[0] + turned[2], store[1] + turned[3])
            key = (pin["net"], round(placed_box[0], 3), round(placed_box[2], 3))
            low_y, high_y = block_straps.get(key, (placed_box[1], placed_box[3]))
            block_straps[key] = (min(low_y, placed_box[1]), max(high_y, placed_box[3]))
    uncovered = []
    shorted = []
    for (net, x_low, x_high), (y_low, y_high) in sorted(block_straps.items()):
        spans = sorted((shape[1], shape[3]) for shape in straps[net]
                       if shape[0] <= x_low + 1e-6 and shape[2] >= x_high - 1e-6 and shape[1] < y_high and shape[3] > y_low)
        reach = y_low
        for span_low, span_high in spans:
            if span_low > reach + 1e-6:
                break
            reach = max(reach, span_high)
        if reach < y_high - 1e-6:
            uncovered.append("block %s strap at x %.3f to %.3f, y %.3f to %.3f: top %s M9 over it only to y %.3f"
                             % (net, x_low, x_high, y_low, y_high, net, reach))
        other = SUPPLY_NETS[1 - SUPPLY_NETS.index(net)]
        if any(overlaps(shape, (x_low, y_low, x_high, y_high)) for shape in straps[other]):
            shorted.append("block %s strap at x %.3f to %.3f meets a top %s M9 shape" % (net, x_low, x_high, other))
    notes.append("block M9 straps under top straps of their net: %d of %d" % (len(block_straps) - len(uncovered), len(block_straps)))
    if not block_straps:
        fail("straps", "the block has no M9 supply pin")
    for problems in (uncovered, shorted):
        for message in problems[:5]:
            fail("straps", message)
        if len(problems) > 5:
            fail("straps", "%d more straps as above" % (len(problems) - 5))
    return failures, notes


def self_test(case_dir, platform_dir):
    settings = os.path.join(case_dir, "settings.tcl")
    stems = sorted({os.path.basename(path).split(".")[0] for path in glob.glob(os.path.join(case_dir, "*.def"))})
    results = []
    for stem in stems:
        paths = [os.path.join(case_dir, "%s.%s.def" % (stem, level)) for level in ("block", "top")]
        paths = [path if os.path.exists(path) else os.path.join(case_dir, "good." + path.split(".")[-2] + ".def")
                 for path in paths]
        try:
            failures, _ = check(paths[0], paths[1], [settings] * 3, platform_dir)
        except (Broken, OSError) as error:
            failures = [("run", str(error))]
        rules = sorted({rule for rule, _ in failures})
        if stem == "good":
            expected, ok = "pass", not failures
        else:
            expected, ok = "fail on " + stem.split("_")[1], stem.split("_")[1] in rules
        results.append(ok)
        print("%-24s expected %-20s got %-26s %s" % (stem, expected, ",".join(rules) or "pass", "ok" if ok else "WRONG"))
        for rule, message in failures[:3]:
            print("    %s: %s" % (rule, message))
    if not results:
        print("no cases in %s" % case_dir)
        return 1
    return 0 if all(results) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block-def", default="build/sch_bstore/6_final.def")
    parser.add_argument("--top-def", default="build/sch/6_final.def")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "setup.tcl"))
    parser.add_argument("--top-settings", default=os.path.join(ROOT, "flow", "sch", "settings.tcl"))
    parser.add_argument("--block-settings", default=os.path.join(ROOT, "flow", "sch_bstore", "settings.tcl"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--self-test", metavar="CASE_DIR")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.self_test, args.platform)
    try:
        failures, notes = check(args.block_def, args.top_def, [args.settings, args.top_settings, args.block_settings],
                                args.platform)
    except (Broken, OSError) as error:
        failures, notes = [("run", str(error))], []
    for note in notes:
        print(note)
    for rule, message in failures:
        print("FAIL %s: %s" % (rule, message))
    print("check levels: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
