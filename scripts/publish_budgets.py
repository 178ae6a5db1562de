#!/usr/bin/env python3
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

USAGE = "usage: publish_budgets.py DERIVED_CSV RUN"
MODES = ["func", "shift"]
# MARGINS
# The views hold the top to every input budget and read inputs tighter than flat timing, so inputs take
# little, and every ps costs the bank on its port registers, whose paths carry hold delay. Output hold is
# the one side that the views do not hold, so it also covers a move of the banks' clock against the top's.
MARGIN = {("input", "max"): 5, ("input", "min"): 5, ("output", "max"): 15, ("output", "min"): 40}
# The views carry no budget of the scan ports, so the top's sign-off does not hold it to them, and their
# maximums take the largest move of a scan port between two release runs, shift scan_out's 70.4 ps from F9
# to F11 (the buffers beside the bank outputs came in between). It costs the bank nothing that binds, since
# a scan path inside the bank is one wire and a flop.
SCAN_MAX_MARGIN = 75

# PLANNED SHARES
# An input's or output's budget never gives the top less than the plan's share of the cycle, which the bank's
# sign-off configuration states ([[timing.port]], the upper end of input_ns and output_ns, first entry that
# names the pin group), and no minimum is above zero. Functional outputs take what the placements need above
# that share: the ECC event outputs must be held late for the top's capture at the slow corner, which at
# 700 ps left the bank no room for the delay.
SIGNOFF_CONFIG = "signoff/atg_bank.toml"


def read_floors(path):
    """{(mode, direction): [(pattern, ps)]} from the sign-off configuration's port entries, in their order."""
    floors = {(mode, direction): [] for mode in MODES for direction in ("input", "output")}
    with open(path, "rb") as handle:
        ports = tomllib.load(handle).get("timing", {}).get("port", [])
    for entry in ports:
        for direction in ("input", "output"):
            share = entry.get(f"{direction}_ns")
            if share is None:
                continue
            for mode in entry.get("modes", MODES):
                floors[(mode, direction)].append((entry["name"], round(share[1] * 1000)))
    return floors


# SECTIONS
# Constraints are kept by interface, in this order
SECTIONS = [
    ("RESET", r"core_rst_n$"),
    ("SCAN", r"scan_"),
    ("REQUEST AND MAINTENANCE IN", r"(req_in_|maint_)"),
    ("REQUEST OUT", r"req_out_"),
    ("RESPONSE IN", r"rsp_in_"),
    ("RESPONSE OUT", r"rsp_out_"),
    ("TOKENS AND MISSES", r"(miss_|replay_post|complete_post|cq_credit)"),
    ("STATUS", r"(ecc_|init_done|maint_busy)"),
]
PERIODS = {"func": 941, "shift": 5000}
UNCERTAINTY = 28


def floor_of(floors, mode, direction, group):
    for pattern, value in floors[(mode, direction)]:
        if re.fullmatch(pattern.replace("*", ".*"), group):
            return value
    raise ValueError(f"no planned share for {group} in {mode}")


def section_of(group):
    if re.match(r"(ecc_|init_done$|maint_busy$)", group):
        return "STATUS"
    for title, pattern in SECTIONS:
        if re.match(pattern, group):
            return title
    raise ValueError(f"{group} belongs to no interface section")


def read_derived(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    for column in ("Mode", "Pin group", "Direction", "Max (ps)", "Min (ps)"):
        if not rows or column not in rows[0]:
            raise ValueError(f"{path}: no column {column}")
    return rows


def publish(rows, floors):
    """{mode: [(section, group, direction, width_pattern, max, min, derived max, derived min)]}"""
    budgets = {mode: [] for mode in MODES}
    for row in rows:
        mode, group = row["Mode"], row["Pin group"]
        if mode not in budgets:
            raise ValueError(f"unknown mode {mode}")
        derived = {}
        for side, column in (("max", "Max (ps)"), ("min", "Min (ps)")):
            text = row[column]
            derived[side] = None if text == "none" else float(text)
        top_max = floor_of(floors, mode, row["Direction"], group)
        direction = row["Direction"]
        if derived["max"] is not None:
            margin = SCAN_MAX_MARGIN if group.startswith("scan_") else MARGIN[(direction, "max")]
            top_max = max(top_max, math.ceil(derived["max"] + margin))
        top_min = 0
        if derived["min"] is not None:
            top_min = min(top_min, math.floor(derived["min"] - MARGIN[(direction, "min")]))
        budgets[mode].append((section_of(group), group, row["Direction"], top_max, top_min,
                              derived["max"], derived["min"]))
    return budgets


def sdc_section(mode, entries, run, ports):
    lines = ["# PORT BUDGETS",
             f"# Written by scripts/publish_budgets.py from the flat timing of run {run}; do not edit. Each pin",
             "# group's worst over the eight placements at both corners, 5 ps further out for inputs, 15 ps for output",
             "# maximums, 75 ps for the scan ports' maximums and 40 ps for output minimums, never less than the",
             "# plan's share that the sign-off configuration states.",
             "source /opt/signoff/sdc.tcl",
             "set outside [at_mean_arrival core_clk]"]
    for title, _ in SECTIONS:
        members = [entry for entry in entries if entry[0] == title]
        if not members:
            continue
        lines += ["", f"# {title}"]
        for _, group, direction, top_max, top_min, _, _ in sorted(members, key=lambda entry: entry[1]):
            target = f"{{{group}[*]}}" if ports.get(group, 1) > 1 else group
            kind = "input" if direction == "input" else "output"
            lines.append(f"set_{kind}_delay {{*}}$outside -max {top_max} [get_ports {target}]")
            lines.append(f"set_{kind}_delay {{*}}$outside -min {top_min} [get_ports {target}]")
    return "\n".join(lines) + "\n"


def widths_from_rtl(path):
    """Port widths of atg_bank from its RTL, so that single-bit ports are named without an index."""
    text = Path(path).read_text()
    widths = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", text, re.M):
        widths[match.group(3)] = 2 if match.group(2) else 1
    return widths


def rst_table(budgets, run):
    lines = [f".. Generated by scripts/publish_budgets.py from the flat timing of run {run}; do not edit.", "",
             f".. list-table:: Bank port budgets, delay outside the bank from the registers' mean clock arrival (ps)",
             "   :header-rows: 1", "   :widths: 26 10 12 12 12 12 16", "",
             "   * - Pin group", "     - Direction", "     - func max", "     - func min", "     - shift max",
             "     - shift min", "     - Left inside in func"]
    shift = {entry[1]: entry for entry in budgets["shift"]}
    for _, group, direction, top_max, top_min, _, _ in sorted(budgets["func"], key=lambda entry: (entry[2], entry[1])):
        other = shift.get(group)
        lines += [f"   * - ``{group}``", f"     - {direction}", f"     - {top_max}", f"     - {top_min}",
                  f"     - {other[3] if other else '-'}", f"     - {other[4] if other else '-'}",
                  f"     - {PERIODS['func'] - top_max - UNCERTAINTY}"]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        print(USAGE)
        return 1
    derived_csv, run = sys.argv[1:]
    try:
        budgets = publish(read_derived(derived_csv), read_floors(SIGNOFF_CONFIG))
        ports = widths_from_rtl("rtl/atg_bank.sv")
        for mode in MODES:
            path = Path(f"constraints/atg_bank.{mode}.sdc")
            text = path.read_text()
            marker = text.find("\n# PORT BUDGETS\n")
            if marker < 0:
                raise ValueError(f"{path}: no PORT BUDGETS section")
            missing = [group for _, group, *_ in budgets[mode] if group not in ports]
            if missing:
                raise ValueError(f"ports not in the RTL: {', '.join(missing)}")
            path.write_text(text[:marker + 1] + sdc_section(mode, budgets[mode], run, ports))
            print(f"budgets: {path}, {len(budgets[mode])} pin groups")
        Path("doc/tables/bank_port_budgets.rst").write_text(rst_table(budgets, run))
        print("budgets: doc/tables/bank_port_budgets.rst")
    except (OSError, ValueError, KeyError) as error:
        print(f"budgets: not published, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
