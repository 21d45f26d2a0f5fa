#!/usr/bin/env python3
"""Floorplan rules of sch, checked on a floorplan or placement DEF."""
import argparse
import fnmatch
import glob
import os
import re
import sys

SIDES = [
    (r"core[0-3]_", "west"),
    (r"core[4-7]_", "east"),
    (r"(prs_|ring_in_|ring_out_)", "north"),
    (r"(clk|ring_clk|rst_n|ring_rst_n)$", "north"),
    (r"(pf_|scan_in|scan_out|scan_en|test_mode)", "south"),
]
LOW_LAYERS = {"M1", "M2", "M3", "M4"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SLVT_SHARE_LIMIT = 0.25
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_lef_sizes(platform_dir):
    sizes = {}
    site = None
    for path in glob.glob(os.path.join(platform_dir, "lef", "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "SITE" and macro is None and site is None:
                site = "pending"
            elif words[:1] == ["SIZE"] and len(words) >= 4:
                if macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif site == "pending":
                    site = (float(words[1]), float(words[3]))
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes, site


def read_lef_routing(platform_dir):
    """Default width of each metal layer and the metal shapes of each fixed via, from the technology LEF."""
    widths = {}
    vias = {}
    for path in glob.glob(os.path.join(platform_dir, "lef", "*tech*.lef")):
        layer = None
        via = None
        via_layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) >= 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer in SIGNAL_LAYERS and layer not in widths and len(words) >= 2:
                widths[layer] = float(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via is not None and words[0] == "LAYER":
                via_layer = words[1]
            elif via is not None and words[0] == "RECT" and via_layer in SIGNAL_LAYERS:
                vias[via].append((via_layer, tuple(float(v) for v in words[1:5])))
            elif words[0] == "END" and len(words) >= 2 and words[1] in (layer, via):
                layer = via = via_layer = None
    return widths, vias


def read_def_vias(text, scale):
    """Metal shapes of the vias that the DEF defines, fixed (RECT) or generated from a via rule."""
    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        shapes = []
        fields = {}
        for match in re.finditer(r"\+\s+(\w+)((?:\s+[^+\s]+)*)", entry):
            key, values = match.group(1), match.group(2).replace("(", " ").replace(")", " ").split()
            if key == "RECT" and values[0] in SIGNAL_LAYERS:
                numbers = [float(v) / scale for v in values[1:5]]
                shapes.append((values[0], (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                           max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
            elif key == "POLYGON" and values[0] in SIGNAL_LAYERS:
                numbers = [float(v) / scale for v in values[1:]]
                shapes.append((values[0], (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))))
            else:
                fields[key] = values
        if "LAYERS" in fields:
            cut_x, cut_y = (float(v) / scale for v in fields["CUTSIZE"])
            space_x, space_y = (float(v) / scale for v in fields.get("CUTSPACING", ["0", "0"]))
            rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
            enclosure = [float(v) / scale for v in fields.get("ENCLOSURE", ["0"] * 4)]
            origin = [float(v) / scale for v in fields.get("ORIGIN", ["0", "0"])]
            offset = [float(v) / scale for v in fields.get("OFFSET", ["0"] * 4)]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, _, top = fields["LAYERS"][:3]
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                x = origin[0] + shift_x
                y = origin[1] + shift_y
                shapes.append((layer, (x - half_x - enclose_x, y - half_y - enclose_y,
                                       x + half_x + enclose_x, y + half_y + enclose_y)))
        vias[words[1]] = shapes
    return vias


def routed_shapes(path, scale, widths, vias):
    """Yields (section, net, layer, box) for every metal shape routed in NETS and SPECIALNETS.

    A via that neither the LEF nor the DEF defines comes out with layer None.
    """
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            if section is None:
                match = re.match(r"(SPECIALNETS|NETS)\s+\d+\s*;", line)
                if match:
                    section = match.group(1)
                continue
            if line.startswith("END " + section):
                section = None
                statement = []
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                tokens = " ".join(statement).split()
                statement = []
                if len(tokens) > 1 and tokens[0] == "-":
                    yield from _wire_shapes(section, tokens, scale, widths, vias)


def _wire_shapes(section, tokens, scale, widths, vias):
    net = tokens[1].replace("\\", "")
    special = section == "SPECIALNETS"
    count = len(tokens)
    index = 2
    while index < count:
        token = tokens[index]
        index += 1
        if token == "+" and index < count and tokens[index] in ("RECT", "POLYGON") and special:
            layer = tokens[index + 1]
            index += 2
            numbers = []
            while index < count and tokens[index] not in ("+", ";"):
                if tokens[index] not in ("(", ")"):
                    numbers.append(float(tokens[index]) / scale)
                index += 1
            yield section, net, layer, (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            continue
        if not (token == "NEW" or token == "+" and index < count and tokens[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")):
            continue
        if token == "+":
            index += 1
        layer = tokens[index]
        index += 1
        half = widths.get(layer, 0.0) / 2
        extension = half
        if special and index < count and re.match(r"-?\d+$", tokens[index]):
            half = float(tokens[index]) / scale / 2
            extension = 0.0
            index += 1
        last = None
        while index < count and tokens[index] not in ("NEW", ";"):
            token = tokens[index]
            if token == "+":
                # Attributes of a special wire come before its points
                if index + 1 < count and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                break
            if token in ("(", "VIRTUAL"):
                start = index + 1 if token == "(" else index + 2
                close = tokens.index(")", start)
                x, y = tokens[start:start + 2]
                point = (last[0] if x == "*" else float(x) / scale, last[1] if y == "*" else float(y) / scale)
                if last is not None and token == "(":
                    yield section, net, layer, _segment(last, point, half, extension)
                last = point
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index + 2)
                dx1, dy1, dx2, dy2 = (float(v) / scale for v in tokens[index + 2:close])
                yield section, net, layer, (last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                                            last[0] + max(dx1, dx2), last[1] + max(dy1, dy2))
                index = close + 1
            elif token in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif token == "TAPER":
                index += 1
            else:
                index += 1
                if index < count and tokens[index] in ORIENTS:
                    index += 1
                repeat_x = repeat_y = 1
                step_x = step_y = 0.0
                if index < count and tokens[index] == "DO":
                    repeat_x, repeat_y = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = float(tokens[index + 5]) / scale, float(tokens[index + 6]) / scale
                    index += 7
                shapes = vias.get(token)
                if shapes is None or last is None:
                    yield section, net, None, token
                    continue
                for via_layer, box in shapes:
                    yield section, net, via_layer, (last[0] + box[0], last[1] + box[1],
                                                    last[0] + box[2] + (repeat_x - 1) * step_x,
                                                    last[1] + box[3] + (repeat_y - 1) * step_y)
                # Routing goes on from the via's other metal layer
                metals = sorted({via_layer for via_layer, _ in shapes})
                if layer in metals and len(metals) == 2:
                    layer = metals[1 - metals.index(layer)]
                    half = extension = widths.get(layer, 0.0) / 2


def _segment(start, end, half, extension):
    if start[1] == end[1]:
        return (min(start[0], end[0]) - extension, start[1] - half, max(start[0], end[0]) + extension, start[1] + half)
    return (start[0] - half, min(start[1], end[1]) - extension, start[0] + half, max(start[1], end[1]) + extension)


def read_def(path):
    text = open(path).read()
    design = {"components": [], "pins": [], "rows": []}
    design["units"] = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    scale = design["units"]
    points = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text).group(1)
    xy = [float(v) / scale for v in re.findall(r"-?\d+", points)]
    design["die"] = (min(xy[0::2]), min(xy[1::2]), max(xy[0::2]), max(xy[1::2]))

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((float(x) / scale, float(y) / scale,
                               float(x) / scale + int(count_x) * float(step_x) / scale))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"].append((name, master, float(x) / scale, float(y) / scale, orient))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            design["components"].append((entry.split()[1], entry.split()[2], None, None, None))

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"].append({
            "name": name.group(1).replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "location": (float(placed.group(1)) / scale, float(placed.group(2)) / scale) if placed else None,
        })

    design["nets"] = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if head:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
                design["nets"][head.group(1)] = [(a.replace("\\", ""), b) for a, b in pins]

    design["vias"] = read_def_vias(text, scale)
    return design


def trace_chains(design):
    """Follows each scan_in port through buffers, scan flops and latches to its scan_out."""
    masters = {c[0].replace("\\", ""): c[1] for c in design["components"]}
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net

    def next_stop(net, port):
        # Scan inputs are driven by the chain alone, so a search through
        # buffers from a flop's output finds exactly one of them.
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, term in design["nets"].get(current, []):
                master = masters.get(inst, "")
                if (inst, term) == ("PIN", port):
                    found.append((inst, term))
                elif term == "SI" and master.startswith("SDFH"):
                    found.append((inst, term))
                elif term == "D" and master.startswith("DLL"):
                    found.append((inst, term))
                elif term == "A" and re.match(r"(BUF|HB|INV|CKINV)", master) and (inst, "Y") in net_of:
                    queue.append(net_of[(inst, "Y")])
        return found

    chains = {}
    for pin in [p for p in design["pins"] if re.match(r"scan_in\[\d+\]$", p["name"])]:
        index = int(re.search(r"\d+", pin["name"]).group())
        port = "scan_out[%d]" % index
        net = net_of.get(("PIN", pin["name"]))
        flops = []
        while True:
            found = next_stop(net, port) if net else []
            if len(found) != 1:
                chains[index] = None
                break
            inst, term = found[0]
            if inst == "PIN":
                chains[index] = flops
                break
            if term == "SI":
                flops.append(inst)
            net = net_of.get((inst, "QN" if term == "SI" else "Q"))
    return chains


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def utilisation_of(design, sizes, core_area):
    cell_area = 0.0
    macro_area = 0.0
    for name, master, *rest in design["components"]:
        if master not in sizes:
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fakeram"):
            macro_area += area
        elif not master.startswith(PHYSICAL_ONLY):
            cell_area += area
    return cell_area, macro_area, (cell_area + macro_area) / core_area


def check(def_path, settings_path, platform_dir, stage, chains_path, floorplan_path=None):
    settings = read_settings(settings_path)
    sizes, site = read_lef_sizes(platform_dir)
    design = read_def(def_path)
    failures = []
    notes = []

    def fail(rule, message):
        failures.append((rule, message))

    row_height = site[1]
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + row_height)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    notes.append("core %.2f x %.2f um" % (core_width, core_height))

    # Utilisation
    for component in design["components"]:
        if component[1] not in sizes:
            fail("lef", "%s: no LEF size for %s" % (component[0], component[1]))
        elif component[2] is None and stage != "floorplan":
            fail("placement", "%s is not placed" % component[0])
    macro_masters = {c[1] for c in design["components"] if c[1].startswith("fakeram")}
    floorplans = [("floorplan", design)]
    if stage != "floorplan":
        floorplans = [(stage, design)]
        if floorplan_path and os.path.exists(floorplan_path):
            floorplans.append(("floorplan", read_def(floorplan_path)))
        else:
            fail("utilisation", "no floorplan DEF beside the placement to hold to the band")
    for label, layout in floorplans:
        cell_area, macro_area, utilisation = utilisation_of(layout, sizes, core_width * core_height)
        notes.append("%s: cells %.0f um2, macros %.0f um2, utilisation %.1f%%"
                     % (label, cell_area, macro_area, 100 * utilisation))
        if label == "floorplan":
            low, high = (float(v) for v in settings["utilisation_band"])
        else:
            low, high = 0.0, float(settings["place_utilisation_limit"])
        if not low <= utilisation <= high:
            fail("utilisation", "%s at %.1f%% lies outside %.0f%% to %.0f%%"
                 % (label, 100 * utilisation, 100 * low, 100 * high))

    # Keep-out
    size = float(settings["keepout_size"])
    centre_x = core[0] + float(settings["keepout_centre"][0]) * core_width
    centre_y = core[1] + float(settings["keepout_centre"][1]) * core_height
    keepout = (centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2)
    for component in design["components"]:
        if component[2] is not None and component[1] in sizes and overlaps(component_box(component, sizes), keepout):
            fail("keepout", "%s (%s) lies in the keep-out" % (component[0], component[1]))

    # Pins
    die = design["die"]
    top_layer = settings["max_routing_layer"]
    if top_layer != "M7":
        fail("layers", "top signal layer is %s, not M7" % top_layer)
    top_index = SIGNAL_LAYERS.index(top_layer)
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            fail("pins", "%s is not placed" % pin["name"])
            continue
        x, y = pin["location"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        wanted = [want for pattern, want in SIDES if re.match(pattern, pin["name"])]
        if not wanted:
            fail("pins", "%s has no side in the rules" % pin["name"])
        elif side != wanted[0]:
            fail("pins", "%s is on the %s edge, not the %s" % (pin["name"], side, wanted[0]))
        if pin["layer"] and SIGNAL_LAYERS.index(pin["layer"]) > top_index:
            fail("layers", "%s is on %s, above %s" % (pin["name"], pin["layer"], top_layer))

    # Wires and vias
    # A routed DEF holds millions of wires, so they are streamed, not held.
    widths, lef_vias = read_lef_routing(platform_dir)
    vias = dict(lef_vias, **design["vias"])
    signal_shapes = 0
    unknown_vias = set()
    high = []
    low = []
    for section_name, net, layer, box in routed_shapes(def_path, design["units"], widths, vias):
        if layer is None:
            unknown_vias.add(box)
            continue
        if section_name == "NETS":
            signal_shapes += 1
            if layer not in SIGNAL_LAYERS or SIGNAL_LAYERS.index(layer) > top_index:
                high.append((net, layer, box))
        if layer in LOW_LAYERS and overlaps(box, keepout):
            low.append((section_name, net, layer, box))
    notes.append("wires: %d signal shapes, %d above %s, %d shapes on M1 to M4 in the keep-out"
                 % (signal_shapes, len(high), top_layer, len(low)))
    if stage == "route" and signal_shapes == 0:
        fail("routing", "no signal net is routed")
    for via in sorted(unknown_vias):
        fail("layers", "via %s is defined neither in the LEF nor in the DEF" % via)
    for net, layer, box in high[:5]:
        fail("layers", "signal net %s on %s at (%.2f %.2f)" % (net, layer, box[0], box[1]))
    if len(high) > 5:
        fail("layers", "%d more signal shapes above %s" % (len(high) - 5, top_layer))
    for section_name, net, layer, box in low[:5]:
        fail("keepout", "%s %s on %s at (%.2f %.2f) in the keep-out" % (section_name, net, layer, box[0], box[1]))
    if len(low) > 5:
        fail("keepout", "%d more shapes on M1 to M4 in the keep-out" % (len(low) - 5))

    # SLVT share of the standard cells by count, taps, fillers and decaps left out
    if stage != "floorplan":
        cells = [c[1] for c in design["components"] if c[1] not in macro_masters and not c[1].startswith(PHYSICAL_ONLY)]
        slvt = sum(1 for master in cells if master.endswith("_SL"))
        share = slvt / len(cells) if cells else 0.0
        notes.append("SLVT %d of %d cells (%.1f%%)" % (slvt, len(cells), 100 * share))
        if share > SLVT_SHARE_LIMIT:
            fail("slvt", "%d of %d cells are SLVT (%.1f%%), above %.0f%%"
                 % (slvt, len(cells), 100 * share, 100 * SLVT_SHARE_LIMIT))

    # Macros: R0 or MY, pins facing a channel
    # Macro positions are snapped to sites, which can take up to two sites off a channel.
    channel = min(float(settings[name]) for name in ("map_channel", "store_channel", "table_channel")) - 0.11
    macros = [c for c in design["components"] if c[1] in macro_masters and c[2] is not None]
    boxes = {c[0]: component_box(c, sizes) for c in macros}
    for component in macros:
        name, master, x, y, orient = component
        if orient not in ("N", "FN"):
            fail("macros", "%s is placed %s, not R0 or MY" % (name, orient))
            continue
        box = boxes[name]
        if orient == "N":
            mouth = (box[0] - channel, box[1], box[0], box[3])
        else:
            mouth = (box[2], box[1], box[2] + channel, box[3])
        if mouth[0] < core[0] - 1e-6 or mouth[2] > core[2] + 1e-6:
            fail("macros", "%s faces its pins to the core edge with under %.1f um to spare" % (name, channel))
        for other, other_box in boxes.items():
            if other != name and overlaps(mouth, other_box):
                fail("macros", "%s faces %s across under %.1f um" % (name, other, channel))

    # Scan chains
    stitched = any(term == "SI" for pins in design["nets"].values() for _, term in pins)
    traced = trace_chains(design) if stitched else {}
    for index, flops in sorted(traced.items()):
        if flops is None:
            fail("chains", "scan_in[%d] does not reach scan_out[%d] through one scan input at a time" % (index, index))
    chains = {}
    if chains_path and os.path.exists(chains_path):
        current = None
        for line in open(chains_path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"stated": int(words[2]), "flops": []}
            elif current is not None and not re.match(r"scan_(in|out)\[", words[0]) and "(lockup" not in line:
                chains[current]["flops"].append(words[0].replace("\\", ""))
        for index, flops in traced.items():
            if flops is not None and index in chains and flops != chains[index]["flops"]:
                fail("chains", "chain %d in the DEF (%d flops) differs from the list (%d)"
                     % (index, len(flops), len(chains[index]["flops"])))
    else:
        chains = {index: {"stated": len(flops), "flops": flops} for index, flops in traced.items() if flops}
    if chains:
        count = int(settings["scan_chain_count"])
        first_stage = settings["sync_first_stage_pattern"]
        if not isinstance(first_stage, str):
            first_stage = " ".join(first_stage)
        if len(chains) != count:
            fail("chains", "%d chains, not %d" % (len(chains), count))
        seen = set()
        for index, chain in sorted(chains.items()):
            if len(chain["flops"]) != chain["stated"]:
                fail("chains", "chain %d lists %d flops, its header %d" % (index, len(chain["flops"]), chain["stated"]))
            if chain["flops"] and fnmatch.fnmatchcase(chain["flops"][-1], first_stage):
                fail("chains", "chain %d ends on %s, a synchroniser's first stage" % (index, chain["flops"][-1]))
            for flop in chain["flops"]:
                if flop in seen:
                    fail("chains", "%s is in two places" % flop)
                seen.add(flop)
        lengths = [len(chain["flops"]) for chain in chains.values()]
        mean = sum(lengths) / len(lengths)
        spread = (max(lengths) - min(lengths)) / mean
        notes.append("chains %d to %d flops, %.1f%% apart%s" % (min(lengths), max(lengths), 100 * spread,
                     ", traced in the DEF" if traced else ""))
        if spread > 0.05:
            fail("chains", "lengths %d to %d differ by %.1f%% of the mean" % (min(lengths), max(lengths), 100 * spread))
    return failures, notes


def self_test(case_dir, platform_dir):
    settings = os.path.join(case_dir, "settings.tcl")
    results = []
    for def_path in sorted(glob.glob(os.path.join(case_dir, "*.def"))):
        stem = os.path.basename(def_path)[:-4]
        chains = os.path.join(case_dir, stem + ".scan_chains.txt")
        # Routed cases take good.def as their floorplan
        stage = "route" if "route" in stem.split("_") else "floorplan"
        failures, _ = check(def_path, settings, platform_dir, stage, chains, os.path.join(case_dir, "good.def"))
        rules = sorted({rule for rule, _ in failures})
        if stem.startswith("good"):
            ok = not failures
            expected = "pass"
        else:
            wanted = stem.split("_")[1]
            ok = wanted in rules
            expected = "fail on " + wanted
        results.append(ok)
        print("%-28s expected %-18s got %-30s %s" % (stem, expected, ",".join(rules) or "pass", "ok" if ok else "WRONG"))
        for rule, message in failures[:3]:
            print("    %s: %s" % (rule, message))
    if not results:
        print("no cases in %s" % case_dir)
        return 1
    return 0 if all(results) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--stage", choices=["floorplan", "place", "route"],
                        help="default: floorplan for a DEF named 2_*, route for 5_* and 6_*, else place")
    parser.add_argument("--floorplan", help="floorplan DEF for the band; default 2_floorplan.def beside the DEF")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "setup.tcl"))
    parser.add_argument("--chains", help="scan chain list; default scan_chains.txt beside the DEF")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--self-test", metavar="CASE_DIR")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.self_test, args.platform)
    if not args.def_file:
        parser.error("a DEF file is needed")
    chains = args.chains or os.path.join(os.path.dirname(args.def_file), "scan_chains.txt")
    stage = args.stage or {"2": "floorplan", "5": "route", "6": "route"}.get(os.path.basename(args.def_file)[:1], "place")
    floorplan = args.floorplan or os.path.join(os.path.dirname(args.def_file), "2_floorplan.def")
    failures, notes = check(args.def_file, args.settings, args.platform, stage, chains, floorplan)
    for note in notes:
        print(note)
    for rule, message in failures:
        print("FAIL %s: %s" % (rule, message))
    print("%s: %s" % (args.def_file, "FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
