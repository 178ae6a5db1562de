#!/usr/bin/env python3
import csv
import math
import re
import sys
from pathlib import Path

BANKS = [f"u_bank_{index}" for index in range(8)]
COLUMNS = ["setup in", "setup out", "hold in", "hold out"]
CORNERS = ["slow", "fast"]
USAGE = "usage: bank_budgets.py OUT_DIR BANK_SDC_PREFIX REPORT..."


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


# BOUNDARY SECTION
def read_section(report):
    """(mode, corner, rows, failures) for one report; rows are [bank, orientation, mode, corner, 4 slacks]."""
    path = Path(report)
    if not path.is_file():
        return None, None, [], [f"no report {report}"]
    text = path.read_text()
    header = re.search(r"^flat timing of atg_top with \d+ banks, (\S+) mode, (\S+) corner$", text, re.M)
    if not header:
        return None, None, [], [f"{report}: no header line"]
    mode, corner = header.groups()
    section = re.search(r"^bank boundaries: .*?\n(.*?)^end of bank boundaries$", text, re.M | re.S)
    if not section:
        return mode, corner, [], ["no bank boundary section"]
    rows = []
    failures = []
    for line in section.group(1).splitlines():
        fields = line.split()
        if not fields or fields[0] != "BANK":
            continue
        if len(fields) != 9:
            failures.append(f"row not parsed: '{line.strip()}'")
            continue
        bank, orientation, row_mode, row_corner = fields[1:5]
        slacks = [number(field) for field in fields[5:]]
        for column, field, value in zip(COLUMNS, fields[5:], slacks):
            if value is None:
                failures.append(f"{bank} {column} '{field}' not parsed")
        if (row_mode, row_corner) != (mode, corner):
            failures.append(f"{bank} row is for {row_mode} {row_corner}")
        if orientation not in ("R0", "MX", "MY", "R180"):
            failures.append(f"{bank} orientation '{orientation}' not parsed")
        rows.append([bank, orientation, mode, corner] + slacks)
    names = [row[0] for row in rows]
    for bank in BANKS:
        if names.count(bank) != 1:
            failures.append(f"{bank} has {names.count(bank)} rows")
    for name in sorted(set(names) - set(BANKS)):
        failures.append(f"unknown bank {name}")
    return mode, corner, rows, failures


# BANK CONSTRAINTS
def glob_regex(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern) + "$")


def read_bank_sdc(path):
    """Clock name, period, setup and hold uncertainty, the text before the port budgets and each delay line."""
    text = Path(path).read_text()
    clocks = re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M)
    if len(clocks) != 1:
        raise ValueError(f"{path}: {len(clocks)} clocks, the budgets are written for exactly one")
    clock, period = clocks[0][0], float(clocks[0][1])
    uncertainty = {}
    for side in ("setup", "hold"):
        found = re.search(rf"^set_clock_uncertainty -{side} ([\d.]+) \[get_clocks {clock}\]", text, re.M)
        if not found:
            raise ValueError(f"{path}: no {side} uncertainty for {clock}")
        uncertainty[side] = float(found.group(1))
    marker = text.find("\n# PORT BUDGETS\n")
    if marker < 0:
        raise ValueError(f"{path}: no PORT BUDGETS section")
    variables = {}
    delays = []
    for line in text.splitlines():
        assignment = re.match(r"^set (\w+) ([-\d.]+)$", line)
        if assignment:
            variables[assignment.group(1)] = float(assignment.group(2))
        delay = re.match(r"^set_(input|output)_delay \{\*\}\$\w+ -(max|min) (\$?[-\w.]+) \[get_ports (?:\{([^}]+)\}|(\S+))\]$",
                         line)
        if delay:
            kind, side, value, braced, bare = delay.groups()
            patterns = braced or bare
            value = variables[value[1:]] if value.startswith("$") else float(value)
            delays.append((kind, side, value, [glob_regex(pattern) for pattern in patterns.split()]))
    return clock, period, uncertainty, text[:marker + 1], delays


def current_budget(delays, kind, side, port):
    value = None
    for delay_kind, delay_side, delay, patterns in delays:
        if delay_kind == kind and delay_side == side and any(pattern.match(port) for pattern in patterns):
            value = delay
    return value


# PIN DUMPS
def read_pins(path):
    """{bank: latency} and {(bank, side, port, check): (slack, time)} from one REPORT.pins."""
    latencies = {}
    pins = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["LATENCY"] and len(fields) == 7:
            latencies[fields[1]] = dict(zip(("early", "late", "clock_early", "clock_late"), map(float, fields[3:])))
        elif fields[:1] == ["PIN"] and len(fields) == 7:
            bank, side, port, check, slack, time = fields[1:]
            pins[(bank, side, port, check)] = None if slack == "none" else (float(slack), float(time))
        else:
            raise ValueError(f"{path}: line not parsed: '{line}'")
    return latencies, pins


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        csv.writer(handle).writerows(rows)


def derive(dumps, period, uncertainty):
    """{(kind, group, check): [(delay, bank, corner, port)]} and {(kind, group): ports} from one mode's dumps."""
    # The bank's constraints measure each delay from a register near its mean latency, taken late for
    # setup and early for hold, and the bank's mean flat latency stands for that register here. A path into
    # the bank was captured in the flat run through the top's tree at the other speed, so the top's
    # early-late spread at the bank's clock pin moves into the input delays. The bank's own check subtracts
    # its uncertainty again, so the outputs get it back.
    derived = {}
    ports = {}
    for corner, (latencies, pins) in dumps.items():
        absent = [bank for bank in BANKS if bank not in latencies]
        if absent:
            raise ValueError(f"no clock latency for {', '.join(absent)} at the {corner} corner")
        for (bank, side, port, check), times in pins.items():
            kind = "input" if side == "in" else "output"
            ports.setdefault((kind, group_of(port)), set()).add(port)
            if times is None:
                continue
            slack, time = times
            latency = latencies[bank]
            spread = latency["clock_late"] - latency["clock_early"]
            if side == "in" and check == "setup":
                delay = time - latency["late"] + spread
            elif side == "in":
                delay = time - latency["early"] - spread
            elif check == "setup":
                delay = period - uncertainty["setup"] + latency["late"] - time
            else:
                delay = latency["early"] + uncertainty["hold"] - time
            derived.setdefault((kind, group_of(port), check), []).append((delay, bank, corner, port))
    return derived, ports


def main():
    if len(sys.argv) < 4:
        print(USAGE)
        return 1
    out_dir = Path(sys.argv[1])
    sdc_prefix = sys.argv[2]
    reports = sys.argv[3:]
    out_dir.mkdir(parents=True, exist_ok=True)
    status = 0

    # PER-BANK TABLE
    table = []
    by_mode = {}
    for report in reports:
        mode, corner, rows, failures = read_section(report)
        label = f"{mode} {corner}" if mode else report
        if failures:
            print(f"FLAT BANK {label}: FAIL ({', '.join(failures)})")
            status = 1
            continue
        table.extend(rows)
        by_mode.setdefault(mode, {})[corner] = report
    print(f"{'bank':9} {'orient':6} {'mode':5} {'corner':6} " + " ".join(f"{column:>9}" for column in COLUMNS))
    for row in table:
        print(f"{row[0]:9} {row[1]:6} {row[2]:5} {row[3]:6} " + " ".join(f"{value:9.1f}" for value in row[4:]))
    write_csv(out_dir / "bank_slack.csv", [["Bank", "Orientation", "Mode", "Corner", "Setup in (ps)",
                                            "Setup out (ps)", "Hold in (ps)", "Hold out (ps)"]]
              + [row[:4] + [f"{value:.1f}" for value in row[4:]] for row in table])

    # BUDGETS AND MARGINS
    # Each placement's figure at each corner against the bank's published budget, which its constraints
    # state for every pin group. A negative margin fails the check.
    budget_rows = [["Mode", "Pin group", "Direction", "Clock", "Max (ps)", "Worst for max", "Min (ps)",
                    "Worst for min", "Max slow (ps)", "Max fast (ps)", "Min slow (ps)", "Min fast (ps)",
                    "Budget max (ps)", "Budget min (ps)", "Least setup margin (ps)", "Least hold margin (ps)"]]
    margin_rows = [["Mode", "Pin group", "Check", "Corner"] + BANKS]
    sdc_texts = []
    for mode in ("func", "shift"):
        missing = [corner for corner in CORNERS if corner not in by_mode.get(mode, {})]
        if missing:
            print(f"BUDGETS {mode}: FAIL (no report at the {' and '.join(missing)} corner)")
            status = 1
            continue
        try:
            clock, period, uncertainty, preamble, delays = read_bank_sdc(f"{sdc_prefix}.{mode}.sdc")
            dumps = {corner: read_pins(by_mode[mode][corner] + ".pins") for corner in CORNERS}
            derived, ports = derive(dumps, period, uncertainty)
        except (OSError, ValueError, KeyError) as error:
            print(f"BUDGETS {mode}: FAIL ({error})")
            status = 1
            continue
        negative = []
        sdc_lines = []
        for kind in ("input", "output"):
            sdc_lines.append(f"\n# {kind.upper()}S")
            for group in sorted(name for direction, name in ports if direction == kind):
                members = sorted(ports[(kind, group)])
                budget = {}
                for side in ("max", "min"):
                    values = {current_budget(delays, kind, side, port) for port in members}
                    budget[side] = values.pop() if len(values) == 1 else None
                    if budget[side] is None:
                        negative.append(f"{group} has no single {side} budget")
                target = f"{group}[*]" if any(port != group for port in members) else group
                row = [mode, group, kind, clock]
                by_corner = []
                least = {}
                worst = {}
                for check, side in (("setup", "max"), ("hold", "min")):
                    entries = derived.get((kind, group, check), [])
                    pick = max if side == "max" else min
                    for corner in CORNERS:
                        own = [entry[0] for entry in entries if entry[2] == corner]
                        by_corner.append(f"{pick(own):.1f}" if own else "none")
                    if not entries:
                        row += ["none", "no timed path"]
                        continue
                    value, bank, corner, port = pick(entries)
                    worst[side] = math.ceil(value) if side == "max" else math.floor(value)
                    row += [worst[side], f"{bank} {corner} {port}"]
                    for corner in CORNERS:
                        margins = []
                        for placement in BANKS:
                            own = [entry[0] for entry in entries if entry[1] == placement and entry[2] == corner]
                            if not own or budget[side] is None:
                                margins.append("none")
                                continue
                            margin = budget[side] - max(own) if side == "max" else min(own) - budget[side]
                            margins.append(f"{margin:.1f}")
                            least[check] = min(least.get(check, margin), margin)
                            if margin < 0:
                                negative.append(f"{group} {check} at {placement} {corner}: {margin:.1f} ps")
                        margin_rows.append([mode, group, check, corner] + margins)
                row += by_corner
                row += [f"{budget[side]:g}" if budget[side] is not None else "mixed" for side in ("max", "min")]
                row += [f"{least[check]:.1f}" if check in least else "none" for check in ("setup", "hold")]
                budget_rows.append(row)
                for side in ("max", "min"):
                    value = worst.get(side, budget[side])
                    if value is not None:
                        sdc_lines.append(f"set_{kind}_delay {{*}}$outside -{side} {value:g} [get_ports {{{target}}}]")
        reports_named = " ".join(by_mode[mode][corner] for corner in CORNERS)
        sdc_texts.append((mode, f"# Written by scripts/bank_budgets.py from the flat timing reports {reports_named}\n"
                          + preamble + "# PORT BUDGETS\n"
                          + "# Each pin group's worst delay over the eight placements at the slow and fast corners\n"
                          + "source /opt/signoff/sdc.tcl\n" + f"set outside [at_mean_arrival {clock}]\n"
                          + "\n".join(sdc_lines) + "\n"))
        if negative:
            print(f"BUDGETS {mode}: FAIL ({len(negative)} below the published budgets: {'; '.join(negative[:8])})")
            status = 1
        else:
            print(f"BUDGETS {mode}: every placement keeps the published budgets at both corners")

    for mode, text in sdc_texts:
        (out_dir / f"atg_bank.{mode}.derived.sdc").write_text(text)
    write_csv(out_dir / "bank_budgets.csv", budget_rows)
    write_csv(out_dir / "bank_margins.csv", margin_rows)
    print(f"BUDGETS: {len(budget_rows) - 1} pin groups, written to {out_dir}")
    return status


if __name__ == "__main__":
    sys.exit(main())
