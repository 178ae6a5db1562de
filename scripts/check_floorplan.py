#!/usr/bin/env python3

import fnmatch
import re
import sys

import odb

# TARGETS
# From the specification's floorplan, layers and test sections
TARGETS = {
    "atg_bank": {
        "utilisation": 0.54,
        "max_routing_layer": "M6",
        "supply_layers": ["M6"],
        "chains": 4,
        "pin_sides": [("*", "north")],
    },
    "atg_top": {
        "max_routing_layer": "M7",
        "supply_layers": ["M8", "M9"],
        "chains": 8,
        "pin_sides": [("west_*", "west"), ("east_*", "east"), ("fill_*", "north"), ("axi_*", "north"), ("*", "south")],
        "aspect": (1.0, 1.3),
        "channel": 12.0,
    },
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_settings(path):
    settings = {}
    text = re.sub(r";#[^\n]*", "", open(path).read())
    for match in re.finditer(r"^set (\w+) (\{.*?\}|\S+)\s*$", text, re.M | re.S):
        settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def side_of(box, die):
    sides = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
             "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
    return [side for side, touching in sides.items() if touching]


# The edge of a macro master, as drawn, that carries its signal pins
def pin_side_of_master(master):
    boxes = [box for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")
             for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    width, height = master.getWidth(), master.getHeight()
    edges = {"west": all(box.xMin() < width * 0.1 for box in boxes),
             "east": all(box.xMax() > width * 0.9 for box in boxes),
             "south": all(box.yMin() < height * 0.1 for box in boxes),
             "north": all(box.yMax() > height * 0.9 for box in boxes)}
    return [edge for edge, held in edges.items() if held][0]


def oriented(side, orientation):
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"north": "south", "south": "north"}
    if orientation in ("MY", "R180"):
        side = flip_x.get(side, side)
    if orientation in ("MX", "R180"):
        side = flip_y.get(side, side)
    return side


# Run as: openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE
level, path = sys.argv[1], sys.argv[2]
target = TARGETS[level]
settings = read_settings(f"flow/{level}.tcl")
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]

# UTILISATION
if "utilisation" in target:
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu / dbu
    share = used / (core.dx() * core.dy() / dbu / dbu)
    tolerance = float(settings["utilisation_tolerance"])
    if float(settings["utilisation"]) != target["utilisation"]:
        failures.append(f"settings: utilisation {settings['utilisation']}, target {target['utilisation']}")
    if abs(share - target["utilisation"]) > tolerance:
        failures.append(f"utilisation {share:.3f}, target {target['utilisation']} +- {tolerance}")
    print(f"utilisation {share:.3f} (target {target['utilisation']} +- {tolerance})")

# OUTLINE
if "aspect" in target:
    aspect = max(die.dx(), die.dy()) / min(die.dx(), die.dy())
    low, high = target["aspect"]
    if not low <= aspect <= high:
        failures.append(f"aspect {aspect:.3f} outside {low} to {high}")
    if float(settings["channel"]) > target["channel"]:
        failures.append(f"settings: channel {settings['channel']} um, at most {target['channel']}")
    print(f"aspect {aspect:.3f}")

# KEEP-OUTS
# No row and no legalised cell may enter a macro's halo
halo = int(float(settings.get("macro_halo", settings.get("block_halo", 0))) * dbu)
keep_outs = []
for macro in macros:
    box = macro.getBBox()
    keep_outs.append((macro.getName(), box.xMin() - halo + 1, box.yMin() - halo + 1, box.xMax() + halo - 1, box.yMax() + halo - 1))
for row in block.getRows():
    box = row.getBBox()
    for name, x0, y0, x1, y1 in keep_outs:
        if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
            failures.append(f"keep-out: row {row.getName()} enters the halo of {name}")
legal = "place" in path.rsplit("/", 1)[-1] and "gplace" not in path
if legal:
    for inst in insts:
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in keep_outs:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                failures.append(f"keep-out: {inst.getName()} lies in the halo of {name}")

# MACROS
# Every macro's pin edge faces the middle of the core. SRAMs stand on the south core edge, within a row.
centre_x, centre_y = (core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2
for macro in macros:
    box = macro.getBBox()
    facing = oriented(pin_side_of_master(macro.getMaster()), macro.getOrient())
    inward = {"west": box.xMin() > centre_x, "east": box.xMax() < centre_x,
              "south": box.yMin() > centre_y, "north": box.yMax() < centre_y}[facing]
    if not inward:
        failures.append(f"macro: {macro.getName()} ({macro.getOrient()}) has its pins on its {facing} edge, away from the logic")
    if macro.getMaster().getName().startswith("fakeram") and box.yMin() - core.yMin() > 0.27 * dbu:
        failures.append(f"macro: {macro.getName()} is not on the south core edge")

# PIN SIDES AND LAYERS
max_layer = LAYER_ORDER.index(target["max_routing_layer"])
if settings["max_routing_layer"] != target["max_routing_layer"]:
    failures.append(f"settings: max_routing_layer {settings['max_routing_layer']}, target {target['max_routing_layer']}")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = next(side for pattern, side in target["pin_sides"] if fnmatch.fnmatch(name, pattern))
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if wanted not in side_of(box, die):
                failures.append(f"pin: {name} is not on the {wanted} edge")
            if LAYER_ORDER.index(box.getTechLayer().getName()) > max_layer:
                failures.append(f"pin: {name} on {box.getTechLayer().getName()}, above {target['max_routing_layer']}")
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in LAYER_ORDER:
                    supply_layers.add(box.getTechLayer().getName())
top_supply = max(supply_layers, key=LAYER_ORDER.index) if supply_layers else None
if top_supply not in target["supply_layers"]:
    failures.append(f"supply: grid reaches {top_supply}, target {target['supply_layers']}")

# SCAN CHAINS
# Follow each chain from its scan input to its scan output, through any buffers that repair put in
def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def next_stage(net, scan_out, depth=0):
    if any(port.getName() == scan_out for port in net.getBTerms()):
        return "end"
    for iterm in loads(net):
        if iterm.getMTerm().getName() == "SI":
            return iterm.getInst()
    if depth < 6:
        for iterm in loads(net):
            if re.match(r"(BUF|INV|HB)", iterm.getInst().getMaster().getName()):
                output = next(out for out in iterm.getInst().getITerms() if out.isOutputSignal())
                found = next_stage(output.getNet(), scan_out, depth + 1) if output.getNet() else None
                if found:
                    return found
    return None


flops = {inst.getName() for inst in insts if inst.getMaster().getName().startswith("SDFH")}
chained = set()
chains = 0
for bterm in block.getBTerms():
    match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
    if not match or bterm.getNet() is None:
        continue
    scan_out = f"scan_out[{match.group(1)}]"
    net, length = bterm.getNet(), 0
    while net is not None and length <= len(flops):
        stage = next_stage(net, scan_out)
        if stage == "end":
            chains += length > 0
            break
        if stage is None:
            break
        chained.add(stage.getName())
        length += 1
        net = stage.findITerm("QN").getNet()
if chains != target["chains"]:
    failures.append(f"scan: {chains} complete chains, target {target['chains']}")
if chained != flops:
    failures.append(f"scan: {len(flops - chained)} of {len(flops)} scan flops are on no chain")
print(f"scan: {chains} chains through {len(chained)} of {len(flops)} scan flops")

shown = {}
for failure in failures:
    kind = failure.split(":")[0]
    shown[kind] = shown.get(kind, 0) + 1
    if shown[kind] <= 5:
        print("FAIL", failure)
for kind, count in shown.items():
    if count > 5:
        print(f"FAIL {kind}: {count - 5} more")
print(f"check_floorplan {level}: {'FAIL' if failures else 'PASS'} ({len(failures)} findings)")
sys.exit(1 if failures else 0)
