#!/usr/bin/env python3

import os
import re
import subprocess
import sys

import odb

# Run as: openroad -python -exit scripts/check_targets.py [BUILD]
BUILD = sys.argv[1] if len(sys.argv) > 1 else "build"
BANK = os.path.join(BUILD, "flow_bank")
TOP = os.path.join(BUILD, "flow_top")
BENCH_LOG = os.path.join(BUILD, "tb", "workload.log")
CHECKS = os.path.join(BUILD, "checks", "targets")

# TARGETS
# From the specification's targets, its floorplan and its clocking
UTILISATION = 0.54
UTILISATION_BAND = 0.01          # the specification gives whole per cent
ASPECT = (1.0, 1.3)
CHANNEL_UM = 12.0
SLVT_SHARE = 0.25
BANKS = 8
PERIOD_PS = 941.0
PORT_SKEW_PS = max(0.05 * PERIOD_PS, 30.0)
BENCH = [("translations_per_cycle", ">=", 3.96), ("responses_per_cycle", ">=", 3.96)]
HIT_LATENCY = 11
RESPONSE_LATENCY = 9
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")
LATER_STAGES = ["final", "route", "cts", "place"]

rows = []


def row(target, level, measured, limit, passed, source):
    rows.append((target, level, measured, limit, "pass" if passed else "FAIL", source))


def not_run(target, level, limit, reason):
    rows.append((target, level, "not run", limit, "FAIL", reason))


def latest(folder, stages):
    for stage in stages:
        path = os.path.join(folder, f"{stage}.odb")
        if os.path.exists(path):
            return path
    return None


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def is_logic_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() not in PHYSICAL_ONLY


# The edge of a master that carries every signal pin
def pin_edge(master):
    boxes = [box for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")
             for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    width, height = master.getWidth(), master.getHeight()
    edges = [("west", all(box.xMax() < width * 0.2 for box in boxes)),
             ("east", all(box.xMin() > width * 0.8 for box in boxes)),
             ("south", all(box.yMax() < height * 0.2 for box in boxes)),
             ("north", all(box.yMin() > height * 0.8 for box in boxes))]
    return next((edge for edge, held in edges if held), None)


def placed_edge(edge, orientation):
    if orientation in ("MY", "R180"):
        edge = {"west": "east", "east": "west"}.get(edge, edge)
    if orientation in ("MX", "R180"):
        edge = {"north": "south", "south": "north"}.get(edge, edge)
    return edge


def um(block, value):
    return value / block.getDbUnitsPerMicron()


# BANK UTILISATION
# Standard cells, taps and macros over the core, at placement
path = os.path.join(BANK, "place.odb")
if os.path.exists(path):
    block = load(path)
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    share = used / (core.dx() * core.dy())
    row("utilisation", "atg_bank", f"{100 * share:.1f}%", f"{100 * UTILISATION:.0f}% +- {100 * UTILISATION_BAND:.0f}",
        abs(share - UTILISATION) <= UTILISATION_BAND + 1e-9, path)
else:
    not_run("utilisation", "atg_bank", "54%", f"no {path}")

# BANK MACROS
# Both SRAMs stand in the south half, one against each side, pins facing the logic between them. The
# register file stands at the east edge, pins facing west.
path = latest(BANK, LATER_STAGES + ["floorplan"])
bank_block = load(path) if path else None
if bank_block:
    core = bank_block.getCoreArea()
    middle_x = (core.xMin() + core.xMax()) / 2
    middle_y = (core.yMin() + core.yMax()) / 2
    for inst in sorted((inst for inst in bank_block.getInsts() if inst.getMaster().isBlock()), key=lambda i: i.getName()):
        box = inst.getBBox()
        edge = placed_edge(pin_edge(inst.getMaster()), inst.getOrient().__str__())
        name = inst.getMaster().getName()
        if name.startswith("fakeram"):
            inward = "east" if box.xMax() < middle_x else "west"
            passed = edge == inward and box.yMax() <= middle_y + (box.yMax() - box.yMin())
            wanted = f"pins {inward}, south half"
        else:
            inward = "west"
            passed = edge == inward and core.xMax() - box.xMax() < 0.1 * core.dx()
            wanted = "pins west, east edge"
        row(f"orientation {inst.getName()}", "atg_bank", f"{inst.getOrient()}, pins {edge}", wanted, passed, path)
else:
    not_run("macro orientation", "atg_bank", "plan", f"no database in {BANK}")

# TOP OUTLINE, CHANNELS AND BANK ORIENTATION
# The south row (banks 0 to 3) is R0 and the north row (4 to 7) MX, west to east. Channels are the gaps
# between side-by-side banks of a row; the spine between the rows is not a channel.
path = latest(TOP, LATER_STAGES + ["floorplan"])
top_block = load(path) if path else None
if top_block:
    die = top_block.getDieArea()
    aspect = max(die.dx(), die.dy()) / min(die.dx(), die.dy())
    row("aspect ratio", "atg_top", f"{aspect:.3f}:1", f"{ASPECT[0]} to {ASPECT[1]}", ASPECT[0] <= aspect <= ASPECT[1], path)
    banks = {inst.getName(): inst for inst in top_block.getInsts() if inst.getMaster().getName() == "atg_bank"}
    if len(banks) != BANKS:
        not_run("channels", "atg_top", f"{CHANNEL_UM} um", f"{len(banks)} banks in {path}")
    else:
        widest = 0.0
        for south in (True, False):
            members = [banks[f"u_bank_{index}"] for index in (range(0, 4) if south else range(4, 8))]
            for west, east in zip(members, members[1:]):
                widest = max(widest, um(top_block, east.getBBox().xMin() - west.getBBox().xMax()))
        row("channel width", "atg_top", f"{widest:.2f} um", f"<= {CHANNEL_UM} um", 0 <= widest <= CHANNEL_UM, path)
        for index in range(BANKS):
            inst = banks[f"u_bank_{index}"]
            wanted = "R0" if index < 4 else "MX"
            column = index % 4
            neighbour = banks[f"u_bank_{index + 1}"] if column < 3 else None
            ordered = neighbour is None or inst.getBBox().xMax() <= neighbour.getBBox().xMin()
            row_ok = (inst.getBBox().yMax() <= banks[f"u_bank_{column + 4}"].getBBox().yMin()) if index < 4 else True
            row(f"orientation u_bank_{index}", "atg_top", str(inst.getOrient()), f"{wanted}, row order",
                str(inst.getOrient()) == wanted and ordered and row_ok, path)
else:
    for target, limit in (("aspect ratio", "1.0 to 1.3"), ("channel width", f"<= {CHANNEL_UM} um"),
                          ("bank orientation", "R0 south, MX north")):
        not_run(target, "atg_top", limit, f"no database in {TOP}")

# SLVT SHARE
# Cells without taps, fillers and macros, at the latest stage from placement on. The total counts
# the bank eight times.
counts = {}
for level, folder in (("atg_bank", BANK), ("atg_top", TOP)):
    path = latest(folder, LATER_STAGES)
    if not path:
        not_run("SLVT share", level, f"<= {100 * SLVT_SHARE:.0f}%", f"no placed database in {folder}")
        continue
    block = bank_block if level == "atg_bank" and path == latest(BANK, LATER_STAGES + ["floorplan"]) else load(path)
    cells = [inst.getMaster().getName() for inst in block.getInsts() if is_logic_cell(inst)]
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    counts[level] = (slvt, len(cells))
    row("SLVT share", level, f"{100 * slvt / len(cells):.1f}% of {len(cells)}", f"<= {100 * SLVT_SHARE:.0f}%",
        slvt <= SLVT_SHARE * len(cells), path)
if len(counts) == 2:
    slvt = counts["atg_top"][0] + BANKS * counts["atg_bank"][0]
    cells = counts["atg_top"][1] + BANKS * counts["atg_bank"][1]
    row("SLVT share", "total", f"{100 * slvt / cells:.1f}% of {cells}", f"<= {100 * SLVT_SHARE:.0f}%",
        slvt <= SLVT_SHARE * cells, "both levels")
else:
    not_run("SLVT share", "total", f"<= {100 * SLVT_SHARE:.0f}%", "a level has no placed database")


# CLOCK AT PORT REGISTERS
# The arrival at a bank's port register is the top's arrival at that bank's clock pin plus the bank's
# own arrival at the register. Both levels need a clock tree.
def arrivals(level, database, corner):
    os.makedirs(CHECKS, exist_ok=True)
    log = os.path.join(CHECKS, f"port_clock_{level}_{corner}.log")
    # The final stage's database comes with its extraction; the bank is seen through its routed views
    spef = database[:-len(".odb")] + ".spef" if database.endswith("final.odb") else ""
    if spef and not os.path.exists(spef):
        raise RuntimeError(f"no extraction {spef} beside {database}")
    environment = dict(os.environ, LEVEL=level, DATABASE=database, SPEF=spef, CORNER=corner,
                       BANK_VIEWS=os.path.join(BANK, "views"))
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "scripts/port_clock.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    values = {"PORTREG": {}, "BANKPIN": {}}
    for line in open(log):
        match = re.match(r"(PORTREG|BANKPIN) (\S+) (-?[\d.]+)$", line.strip())
        if match:
            values[match.group(1)][match.group(2)] = float(match.group(3))
    if result.returncode or not values["PORTREG"]:
        raise RuntimeError(f"no arrivals, see {log}")
    return values


tree_stages = ["final", "route", "cts"]
bank_tree, top_tree = latest(BANK, tree_stages), latest(TOP, tree_stages)
if not bank_tree or not top_tree:
    missing = BANK if not bank_tree else TOP
    not_run("port register clock skew", "both", f"<= {PORT_SKEW_PS:.0f} ps of the mean", f"no clock tree in {missing}")
else:
    try:
        figures = {}
        for corner, tag in (("slow", "SS"), ("fast", "FF")):
            bank_values = arrivals("atg_bank", bank_tree, tag)["PORTREG"]
            top_values = arrivals("atg_top", top_tree, tag)
            combined = list(top_values["PORTREG"].values())
            for pin, latency in top_values["BANKPIN"].items():
                combined += [latency + inner for inner in bank_values.values()]
            mean = sum(combined) / len(combined)
            figures[corner] = (mean, min(combined), max(combined), max(abs(value - mean) for value in combined))
        row("port register insertion", "both", ", ".join(f"{corner} {mean:.0f} ps mean, {low:.0f} to {high:.0f}"
            for corner, (mean, low, high, worst) in figures.items()), "reported", True, f"{top_tree}, {bank_tree}")
        worst = max(entry[3] for entry in figures.values())
        row("port register clock skew", "both", ", ".join(f"{entry[3]:.0f} ps {corner}"
            for corner, entry in figures.items()) + " from the mean", f"<= {PORT_SKEW_PS:.0f} ps",
            worst <= PORT_SKEW_PS, f"{top_tree}, {bank_tree}")
    except (RuntimeError, OSError) as error:
        not_run("port register clock skew", "both", f"<= {PORT_SKEW_PS:.0f} ps of the mean", str(error))

# SUSTAINED BENCH RUN
figures = {}
if os.path.exists(BENCH_LOG):
    for line in open(BENCH_LOG):
        match = re.match(r"FIGURE (\w+) (-?[\d.]+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
for name, relation, limit in BENCH:
    if name in figures:
        row(name, "bench", f"{figures[name]:.3f}", f"{relation} {limit}", figures[name] >= limit, BENCH_LOG)
    else:
        not_run(name, "bench", f"{relation} {limit}", f"no FIGURE {name} in {BENCH_LOG}")
for name, limit in (("hit_latency", HIT_LATENCY), ("response_latency", RESPONSE_LATENCY)):
    low, high = figures.get(f"{name}_min"), figures.get(f"{name}_max")
    if low is None or high is None:
        not_run(name, "bench", f"min = max <= {limit}", f"no FIGURE {name}_min/_max in {BENCH_LOG}")
    else:
        row(name, "bench", f"min {low:.0f}, max {high:.0f}", f"min = max <= {limit}", low == high <= limit, BENCH_LOG)

# TABLE
widths = [max(len(str(entry[column])) for entry in rows + [("target", "level", "measured", "limit", "verdict", "source")])
          for column in range(6)]
for entry in [("target", "level", "measured", "limit", "verdict", "source")] + rows:
    print("  ".join(str(value).ljust(width) for value, width in zip(entry, widths)).rstrip())
failed = sum(1 for entry in rows if entry[4] != "pass")
print(f"check_targets: {'FAIL' if failed else 'PASS'} ({failed} of {len(rows)} rows failed)")
sys.exit(1 if failed else 0)
