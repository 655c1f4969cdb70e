#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor

try:
    import klayout.db as db
except ImportError:
    db = None

LIST_LIMIT = 30
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
                  "FREQUENCY", "XTALK", "SHIELDNET", "NONDEFAULTRULE"}

# Layouts of the GDS part, shared with the forked workers
START = None
FINAL = None
TOP = None


class Unreadable(Exception):
    pass


def mask_kind(mask):
    if re.fullmatch(r"M\d+", mask):
        return "metal"
    if re.fullmatch(r"V\d+", mask):
        return "via"
    return "base"


def mask_order(mask):
    kind = mask_kind(mask)
    if kind == "base":
        return (2, 0, mask)
    return (0 if kind == "metal" else 1, int(mask[1:]), mask)


def placement(place):
    return "unplaced" if place is None else f"( {place[0]} {place[1]} ) {place[2]}"


def listed(names, limit=LIST_LIMIT, separator=" "):
    names = list(names)
    text = separator.join(names[:limit])
    if len(names) > limit:
        text += f" (and {len(names) - limit} more, {len(names)} in all)"
    return text


# LAYER MAP

# The layer properties name every layer "19 / 0 M1 drawing". The tech
# file's stream map names a few that the properties leave blank (235/0).
def read_layer_map(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read the layer map {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*?)\s*$", entry.findtext("name") or "")
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = (name.group(1), name.group(2).lower() or "drawing")
    if not names:
        raise Unreadable(f"the layer map {path} names no layers")

    technology = os.path.splitext(path)[0] + ".lyt"
    if os.path.isfile(technology):
        with open(technology) as handle:
            for name, purpose, layer, datatype in re.findall(r"'(\w+)\.?(\w*) : (\d+)/(\d+)'", handle.read()):
                names.setdefault((int(layer), int(datatype)), (name, purpose.lower() or "drawing"))
    return names


# GDS

def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path} has no cell {top_name}")
    if top.bbox().empty():
        raise Unreadable(f"the top cell {top_name} of {path} is empty")
    return layout


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


# Flat shape count of every layer, from the cell counts and the placements,
# so that the workers can take the heaviest layers first
def shape_estimates(layout, top_name):
    placements = Counter({layout.cell(top_name).cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placements[index]:
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] += placements[index] * instance.cell_inst.size()
    estimates = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for cell, count in placements.items():
            estimates[(info.layer, info.datatype)] += count * layout.cell(cell).shapes(index).size()
    return estimates


def flat_layer(layout, key, scale):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), set()
    top = layout.cell(TOP)
    region = db.Region(top.begin_shapes_rec(index))
    texts = db.Texts(top.begin_shapes_rec(index))
    if scale != 1:
        region = region.transformed(db.ICplxTrans(scale))
        texts = texts.transformed(db.ICplxTrans(scale))
    return region, {(text.string, text.x, text.y) for text in texts.each()}


def compare_layer(key):
    start_region, start_texts = flat_layer(START, key, 1)
    final_region, final_texts = flat_layer(FINAL, key, FINAL.dbu / START.dbu)
    difference = start_region ^ final_region
    return {"key": key, "start": start_region.count(), "final": final_region.count(),
            "xor_polygons": difference.merged().count(), "xor_area": difference.area() * START.dbu ** 2,
            "texts": len(start_texts ^ final_texts)}


# DEF

def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no DEF {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def section_tokens(text, name, path, required):
    header = re.search(rf"^{name} \d+ ;", text, re.M)
    if header is None:
        if required:
            raise Unreadable(f"{path} has no {name} section")
        return []
    end = text.find(f"\nEND {name}", header.end())
    if end < 0:
        raise Unreadable(f"the {name} section of {path} has no end")
    return text[header.end():end].split()


def entries(tokens, name, path):
    entry = []
    for token in tokens:
        if token != ";":
            entry.append(token)
            continue
        if len(entry) < 2 or entry[0] != "-":
            raise Unreadable(f"unparsed {name} entry in {path}: {' '.join(entry[:8])}")
        yield entry
        entry = []
    if entry:
        raise Unreadable(f"unterminated {name} entry in {path}: {' '.join(entry[:8])}")


def split_groups(tokens, separators):
    groups = [[]]
    for token in tokens:
        if token in separators:
            groups.append([])
        else:
            groups[-1].append(token)
    return [group for group in groups if group]


def read_tech_lef(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no tech LEF {path}")
    with open(path) as handle:
        text = handle.read()
    cuts = set(re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+CUT\s*;", text, re.M))
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        vias[name] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    if not cuts or not vias:
        raise Unreadable(f"no cut layers or no vias in the tech LEF {path}")
    return cuts, vias


def read_def(path):
    text = read_text(path)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*);", text, re.M)
    if design is None or units is None or die is None:
        raise Unreadable(f"{path} has no DESIGN, UNITS or DIEAREA line")
    result = {"design": design.group(1), "units": int(units.group(1)), "die": " ".join(die.group(1).split())}

    # VIAS
    vias = {}
    for entry in entries(section_tokens(text, "VIAS", path, False), "VIAS", path):
        layers = set()
        for index, token in enumerate(entry):
            if token == "LAYERS":
                layers.update(entry[index + 1:index + 4])
            elif token in ("RECT", "POLYGON"):
                layers.add(entry[index + 1])
        vias[entry[1]] = (" ".join(entry[2:]), layers)
    result["vias"] = vias

    # COMPONENTS
    components = {}
    for entry in entries(section_tokens(text, "COMPONENTS", path, True), "COMPONENTS", path):
        place = None
        status = "UNPLACED" if "UNPLACED" in entry[3:] else None
        for index in range(3, len(entry) - 5):
            if entry[index] in ("PLACED", "FIXED", "COVER") and entry[index + 1] == "(":
                status = entry[index]
                place = (int(entry[index + 2]), int(entry[index + 3]), entry[index + 5])
                break
        if status is None:
            raise Unreadable(f"no placement for component {entry[1]} in {path}")
        components[entry[1]] = (entry[2], place, status)
    result["components"] = components

    # PINS
    pins = {}
    for entry in entries(section_tokens(text, "PINS", path, False), "PINS", path):
        layers = {entry[index + 1] for index, token in enumerate(entry[:-1]) if token == "LAYER"}
        pins[entry[1]] = (" ".join(entry[2:]), layers)
    result["pins"] = pins

    # SPECIALNETS
    special = {}
    for entry in entries(section_tokens(text, "SPECIALNETS", path, False), "SPECIALNETS", path):
        special[entry[1]] = Counter(" ".join(group) for group in split_groups(entry[2:], {"NEW"}))
    result["special"] = special

    # NETS
    nets = {}
    for entry in entries(section_tokens(text, "NETS", path, True), "NETS", path):
        name = entry[1]
        connections = []
        depth = 0
        body = len(entry)
        for index in range(2, len(entry)):
            token = entry[index]
            if token == "(":
                depth += 1
                connections.append([])
            elif token == ")":
                depth -= 1
            elif token == "+" and depth == 0:
                body = index
                break
            elif depth:
                connections[-1].append(token)
        rule = ""
        statements = Counter()
        for group in split_groups(entry[body:], {"+"}):
            keyword = group[0]
            if keyword == "NONDEFAULTRULE":
                rule = group[1]
            elif keyword in WIRING or keyword == "SHIELD":
                wiring = group[2:] if keyword == "SHIELD" else group[1:]
                for statement in split_groups(wiring, {"NEW"}):
                    statements[" ".join(statement)] += 1
            elif keyword not in NET_ATTRIBUTES:
                raise Unreadable(f"net {name} in {path} has an attribute that the check cannot read: {keyword}")

        # A rule change changes the width of every wire of the net.
        if rule:
            statements = Counter({f"{rule}: {statement}": count for statement, count in statements.items()})
        nets[name] = (frozenset(" ".join(connection) for connection in connections), statements)
    result["nets"] = nets
    return result


class ViaMap:
    def __init__(self, cuts, definitions):
        self.cuts = cuts
        self.definitions = definitions

    def layers(self, name):
        layers = self.definitions.get(name)
        if layers is None:
            numbered = re.fullmatch(r"(?i)via(\d)(\d)", name)
            if numbered is None:
                raise Unreadable(f"via {name} is defined neither in the tech LEF nor in the DEFs")
            layers = {f"M{numbered.group(1)}", f"V{numbered.group(1)}", f"M{numbered.group(2)}"}
        cut = [layer for layer in layers if layer in self.cuts or re.fullmatch(r"V\d+", layer)]
        metals = sorted(layers - set(cut))
        if len(cut) != 1 or len(metals) != 2:
            raise Unreadable(f"via {name} has layers {sorted(layers)}, not two metals and a cut")
        return cut[0], metals


# The layers that one route statement draws on, wires apart from vias. A
# via draws on its cut and on both metals, and the wire after a via goes on
# in its other metal.
def statement_layers(statement, vias):
    tokens = statement.split(": ", 1)[-1].split()
    layer = tokens[0]
    wires = set()
    layers = set()
    points = 0
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token in ("(", "RECT", "VIRTUAL"):
            close = tokens.index(")", index)
            if token == "RECT":
                wires.add(layer)
            elif token == "VIRTUAL":
                points = 1
            else:
                points += 1
                if points > 1:
                    wires.add(layer)
            index = close + 1
        else:
            cut, metals = vias.layers(token)
            layers.update([cut] + metals)
            if layer in metals:
                layer = metals[1 - metals.index(layer)]
            points = 1
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
    if not wires and not layers:
        wires.add(layer)
    return wires, layers


def compare_defs(start_path, final_path, tech_lef):
    cuts, lef_vias = read_tech_lef(tech_lef)
    start = read_def(start_path)
    final = read_def(final_path)
    definitions = dict(lef_vias)
    for name, (_, layers) in list(start["vias"].items()) + list(final["vias"].items()):
        definitions[name] = definitions.get(name, set()) | layers
    vias = ViaMap(cuts, definitions)
    result = {"design": (start["design"], final["design"]), "die": (start["die"], final["die"]),
              "units": (start["units"], final["units"])}

    # NETS
    layer_nets = defaultdict(set)
    layer_statements = Counter()
    layer_wires = Counter()
    routed = []
    connected = []
    for name in sorted(start["nets"].keys() | final["nets"].keys()):
        before_connections, before = start["nets"].get(name, (frozenset(), Counter()))
        after_connections, after = final["nets"].get(name, (frozenset(), Counter()))
        if before_connections != after_connections:
            connected.append(name)
        if before == after:
            continue
        routed.append(name)
        for statement, count in ((before - after) + (after - before)).items():
            wires, layers = statement_layers(statement, vias)
            for layer in wires | layers:
                layer_nets[layer].add(name)
                layer_statements[layer] += count
            for layer in wires:
                layer_wires[layer] += count
    result["nets"] = {"start": len(start["nets"]), "final": len(final["nets"]), "routed": routed,
                      "connected": connected, "layer_nets": {layer: sorted(nets) for layer, nets in layer_nets.items()},
                      "layer_statements": layer_statements, "layer_wires": layer_wires,
                      "statements": (sum(sum(net[1].values()) for net in start["nets"].values()),
                                     sum(sum(net[1].values()) for net in final["nets"].values()))}

    # COMPONENTS
    changes = defaultdict(list)
    status_changes = 0
    for name in sorted(start["components"].keys() | final["components"].keys()):
        before = start["components"].get(name)
        after = final["components"].get(name)
        if before is None:
            changes["added"].append(f"{name} {after[0]} {placement(after[1])}")
            continue
        if after is None:
            changes["removed"].append(f"{name} {before[0]} {placement(before[1])}")
            continue
        if before[0] != after[0]:
            changes["of another master"].append(f"{name} {before[0]} to {after[0]}")
        if before[1] is None or after[1] is None or before[1][:2] != after[1][:2]:
            changes["moved"].append(f"{name} {before[0]} {placement(before[1])} to {placement(after[1])}")
        elif before[1][2] != after[1][2]:
            changes["turned"].append(f"{name} {before[0]} {before[1][2]} to {after[1][2]}")
        if before[2] != after[2]:
            status_changes += 1
    result["components"] = {"start": len(start["components"]), "final": len(final["components"]),
                            "changes": dict(changes), "status": status_changes}

    # PINS
    pins = {}
    for name in sorted(start["pins"].keys() | final["pins"].keys()):
        before = start["pins"].get(name, ("", set()))
        after = final["pins"].get(name, ("", set()))
        if before[0] != after[0]:
            pins[name] = sorted(before[1] | after[1])
    result["pins"] = {"start": len(start["pins"]), "final": len(final["pins"]), "changed": pins}

    # VIAS
    redefined = {}
    for name in sorted(start["vias"].keys() & final["vias"].keys()):
        if start["vias"][name][0] != final["vias"][name][0]:
            cut, metals = vias.layers(name)
            redefined[name] = [cut] + metals
    result["vias"] = {"redefined": redefined,
                      "added": sorted(final["vias"].keys() - start["vias"].keys()),
                      "removed": sorted(start["vias"].keys() - final["vias"].keys())}

    # SPECIALNETS
    special = {}
    for name in sorted(start["special"].keys() | final["special"].keys()):
        before = start["special"].get(name, Counter())
        after = final["special"].get(name, Counter())
        if before != after:
            differ = (before - after) + (after - before)
            layers = set()
            for statement in differ:
                for token in statement.split():
                    if mask_kind(token) != "base":
                        layers.add(token)
                    elif token in definitions:
                        cut, metals = vias.layers(token)
                        layers.update([cut] + metals)
            special[name] = (sum(differ.values()), sorted(layers, key=mask_order))
    result["special"] = {"start": len(start["special"]), "final": len(final["special"]), "changed": special}
    return result


# REPORT

class Report:
    def __init__(self):
        self.lines = []

    def say(self, line="", keep=True):
        print(line, flush=True)
        if keep:
            self.lines.append(line)

    def write(self, path):
        if path:
            with open(path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


def report_gds(report, results, layer_map, open_masks, failures):
    report.say(f"GDS LAYERS (top cell {TOP}, flattened, database unit {START.dbu} um)")
    report.say("start and final count shapes, texts counts the texts found in one layout only")
    report.say(f"{'mask':<8} {'purpose':<10} {'layer':<8} {'start':>9} {'final':>9} {'xor_um2':>11} "
               f"{'xor_polygons':>12} {'texts':>6}  result")
    changed = {}
    rows = []
    for result in results:
        mask, purpose = layer_map.get(result["key"], (f"{result['key'][0]}/{result['key'][1]}", "unmapped"))
        rows.append((mask_order(mask), result["key"], mask, purpose, result))
    for _, key, mask, purpose, result in sorted(rows):
        change = result["xor_polygons"] > 0 or result["texts"] > 0
        report.say(f"{mask:<8} {purpose:<10} {f'{key[0]}/{key[1]}':<8} {result['start']:>9} {result['final']:>9} "
                   f"{result['xor_area']:>11.4f} {result['xor_polygons']:>12} {result['texts']:>6}  "
                   f"{'changed' if change else 'same'}")
        if change:
            changed.setdefault(mask, []).append((purpose, key, result))

    for mask in sorted(changed, key=mask_order):
        polygons = sum(result["xor_polygons"] for _, _, result in changed[mask])
        area = sum(result["xor_area"] for _, _, result in changed[mask])
        texts = sum(result["texts"] for _, _, result in changed[mask])
        drawn = f"{polygons} polygons, {area:.4f} um2, {texts} texts in the XOR"
        if mask_kind(mask) == "base":
            failures.append((f"base layer {mask} changes in the GDS", drawn))
        elif mask not in open_masks:
            failures.append((f"{mask} changes in the GDS but is not open", drawn))
    drawing = sorted({mask for mask, items in changed.items()
                      if any(purpose not in ("pin", "label") for purpose, _, _ in items)}, key=mask_order)
    pinned = sorted({mask for mask, items in changed.items()
                     if any(purpose in ("pin", "label") for purpose, _, _ in items)}, key=mask_order)
    report.say(f"GDS masks that change, drawing and other datatypes: {' '.join(drawing) or 'none'}")
    report.say(f"GDS masks that change, pin and label datatypes: {' '.join(pinned) or 'none'}")
    return set(changed)


# A pin or via drawn anew changes the masks of all its layers.
def report_shapes(report, kind, verb, changed, masks, open_masks, failures):
    for name, layers in changed.items():
        report.say(f"  {kind} {name} {verb} on {' '.join(layers)}")
        masks.update(layers)
        for layer in layers:
            if layer not in open_masks:
                failures.append((f"{kind} {name} {verb} on {layer}, which is not open", ""))


def report_def(report, result, open_masks, failures):
    masks = set()
    if result["design"][0] != result["design"][1] or result["units"][0] != result["units"][1]:
        failures.append(("the DEFs differ in design name or units", f"{result['design']} {result['units']}"))
    if result["die"][0] != result["die"][1]:
        failures.append(("the die area changes", f"{result['die'][0]} to {result['die'][1]}"))

    nets = result["nets"]
    report.say("DEF ROUTING (route statements that differ, on every layer they draw on; "
               "a via draws on its cut and both metals, with_wire counts those with a wire or rectangle on the layer)")
    report.say(f"nets: {nets['start']} start, {nets['final']} final, routing changed on {len(nets['routed'])}, "
               f"connections changed on {len(nets['connected'])}")
    report.say(f"route statements: {nets['statements'][0]} start, {nets['statements'][1]} final")
    report.say(f"{'layer':<6} {'nets':>6} {'statements':>10} {'with_wire':>10}")
    for layer in sorted(nets["layer_nets"], key=mask_order):
        report.say(f"{layer:<6} {len(nets['layer_nets'][layer]):>6} {nets['layer_statements'][layer]:>10} "
                   f"{nets['layer_wires'][layer]:>10}")
    for layer in sorted(nets["layer_nets"], key=mask_order):
        report.say(f"  nets changed on {layer}: {listed(nets['layer_nets'][layer])}")
        masks.add(layer)
        if layer not in open_masks:
            failures.append((f"{layer} routing changes but {layer} is not open", f"{len(nets['layer_nets'][layer])} nets"))
    if nets["connected"]:
        report.say(f"  nets whose connections changed: {listed(nets['connected'])}")

    components = result["components"]
    report.say("DEF COMPONENTS")
    counts = ", ".join(f"{len(items)} {kind}" for kind, items in components["changes"].items())
    report.say(f"components: {components['start']} start, {components['final']} final, "
               f"{counts or 'none added, removed, moved, turned or of another master'}")
    for kind, items in components["changes"].items():
        report.say(f"  {kind}: {listed(items, 10, ', ')}")
        failures.append((f"components {kind}: {listed([item.split()[0] for item in items], 5)}", ""))
    if components["status"]:
        report.say(f"  placement status (PLACED, FIXED) differs on {components['status']} components, "
                   "which moves no shape")

    pins = result["pins"]
    report.say(f"DEF PINS: {pins['start']} start, {pins['final']} final, {len(pins['changed'])} differ")
    report_shapes(report, "pin", "changes", pins["changed"], masks, open_masks, failures)

    vias = result["vias"]
    report.say(f"DEF VIAS: {len(vias['added'])} added, {len(vias['removed'])} removed, "
               f"{len(vias['redefined'])} redefined")
    report_shapes(report, "via", "is redefined", vias["redefined"], masks, open_masks, failures)

    special = result["special"]
    report.say(f"DEF SPECIALNETS: {special['start']} start, {special['final']} final, {len(special['changed'])} differ")
    for name, (count, layers) in special["changed"].items():
        report.say(f"  special net {name}: {count} statements differ, on {' '.join(layers) or 'no named layer'}")
        masks.update(layers)
        failures.append((f"special net {name} differs", f"{count} statements"))
    report.say(f"DEF masks that change: {' '.join(sorted(masks, key=mask_order)) or 'none'}")
    return masks


def main():
    began = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("start_gds")
    parser.add_argument("final_gds")
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("--open", required=True)
    parser.add_argument("--top", default="mdp_slice")
    parser.add_argument("--report")
    parser.add_argument("--note", default="")
    parser.add_argument("--jobs", type=int, choices=range(1, 5), default=4)
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser.add_argument("--layer-map", default=os.path.join(platform, "KLayout", "asap7.lyp"))
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    args = parser.parse_args()
    report = Report()
    if args.note:
        report.say(f"# {args.note}")
    failures = []

    global START, FINAL, TOP
    TOP = args.top
    try:
        open_masks = [mask.strip().upper() for mask in args.open.split(",") if mask.strip()]
        if not open_masks or any(mask_kind(mask) == "base" for mask in open_masks):
            raise Unreadable(f"--open must list metal and via masks (M1, V1), not {args.open}")
        if db is None:
            raise Unreadable(f"the klayout module is missing from {sys.executable}")
        for kind, path in (("GDS", args.start_gds), ("GDS", args.final_gds), ("DEF", args.start_def),
                           ("DEF", args.final_def)):
            if not os.path.isfile(path):
                raise Unreadable(f"no {kind} {path}")
        layer_map = read_layer_map(args.layer_map)
        report.say(f"start: {args.start_gds} {args.start_def}")
        report.say(f"final: {args.final_gds} {args.final_def}")
        kit = os.environ.get("FLOW_HOME", "")
        shown_map, shown_lef = (path.replace(kit, "$FLOW_HOME", 1) if kit else path for path in (args.layer_map, args.tech_lef))
        report.say(f"layer map: {shown_map} ({len(layer_map)} layers), vias: {shown_lef} and the DEFs")
        report.say(f"open masks: {' '.join(sorted(open_masks, key=mask_order))}")

        START = read_gds(args.start_gds, TOP)
        FINAL = read_gds(args.final_gds, TOP)
        estimates = shape_estimates(START, TOP) + shape_estimates(FINAL, TOP)
        keys = sorted(layer_keys(START) | layer_keys(FINAL), key=lambda key: -estimates[key])

        # The DEF comparison goes first into the pool and runs next to the layers.
        # The workers are forked, so that they share the layouts read above.
        compare_began = time.time()
        pool = ProcessPoolExecutor(args.jobs, mp_context=multiprocessing.get_context("fork"))
        try:
            defs = pool.submit(compare_defs, args.start_def, args.final_def, args.tech_lef)
            layers = [pool.submit(compare_layer, key) for key in keys]
            definitions = defs.result()
            results = [layer.result() for layer in layers]
        finally:
            # Waiting for the workers here keeps the pool's own exit hook
            # from writing to a pipe that is already closed.
            pool.shutdown(wait=True, cancel_futures=True)
        compare_time = time.time() - compare_began
    except Exception as error:
        if not isinstance(error, Unreadable):
            traceback.print_exc()
        report.say(f"run time: {time.time() - began:.1f} s", keep=False)
        report.say(f"FAIL layers: {error}")
        report.write(args.report)
        return 2

    report.say()
    gds_masks = report_gds(report, results, layer_map, open_masks, failures)
    report.say()
    def_masks = report_def(report, definitions, open_masks, failures)
    report.say()
    masks = sorted(gds_masks | def_masks, key=mask_order)
    report.say(f"masks that change: {' '.join(masks) or 'none'}")
    for failure, detail in failures:
        report.say(f"fails: {failure}" + (f" ({detail})" if detail else ""))
    # The run time stays out of the report, which is a committed view.
    report.say(f"run time: {time.time() - began:.1f} s, of which {compare_time:.1f} s comparing GDS layers and DEFs "
               f"in {args.jobs} processes", keep=False)
    if failures:
        shown = "; ".join(failure for failure, _ in failures[:8])
        if len(failures) > 8:
            shown += f"; and {len(failures) - 8} more"
        report.say(f"FAIL layers: {len(failures)} {'problem' if len(failures) == 1 else 'problems'}: {shown}")
    else:
        report.say(f"PASS layers: masks that change: {' '.join(masks) or 'none'}")
    report.write(args.report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
