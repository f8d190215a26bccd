#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py    Sign-off power of one level by class and unit
# ============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.005
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
STD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
FAMILIES = [
    ("physical", re.compile(r"^(DECAP|FILLER|TAPCELL)")),
    ("gate", re.compile(r"^ICG")),
    ("register", re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")),
    ("buffer", re.compile(r"^(BUF|CKINV|HB|INV)")),
    ("logic", re.compile(r"^(A2O1A1|O2A1O1|AND|AO|FA|HA|MAJ|NAND|NOR|OA|OR|TIE|XNOR|XOR)")),
]
CLASSES = {
    "rclk": "Register-file read clock (rclk)", "wclk": "Register-file write clock (wclk)",
    "rf_pins": "Register-file other pins", "rf_fixed": "Register-file fixed power",
    "rf_leakage": "Register-file leakage", "clock": "Clock tree and clock gates",
    "register": "Registers", "hold": "Hold buffers", "spare": "Spare cells", "logic": "Other logic",
    "leakage": "Standard-cell leakage", "tiles": "Tiles",
}
FLAT_UNITS = ["top-level logic", "clock tree", "repair buffers", "port buffers", "hold buffers",
              "spare cells", "fillers and taps", "tiles"]
REPAIR = re.compile(r"^(load_slew|rebuffer|max_length|wire|split)\d+$")
PORT = re.compile(r"^(input|output)\d+$")
ACTIVITY = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*([{;]?)|(\w+)\s*:\s*([^;{}]*?)\s*;|(\}))')
PREFIX = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


def fail(message):
    raise SystemExit("FAIL  " + message)


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def need(path):
    if not path.is_file():
        fail(f"no {path}")
    return path

# ----------------------------------------------------------------------------
# Liberty of the register files
# ----------------------------------------------------------------------------

def unit_value(text, base):
    match = re.fullmatch(r'\s*"?([\d.eE+-]+)\s*,?\s*([munpf]?)' + base + r'"?\s*', text or "", re.I)
    if not match:
        fail(f"Liberty unit {text!r} not read")
    return float(match.group(1)) * PREFIX[match.group(2).lower()]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    stack, position = [{"groups": [], "attrs": {}}], 0
    while text[position:].strip():
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path} line {text.count(chr(10), 0, position) + 1} not read")
        if match.group(6):
            stack.pop()
            if not stack:
                fail(f"{path}: unbalanced braces")
        elif match.group(3) == "{":
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'), "groups": [], "attrs": {}}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3) is not None:
            stack[-1]["attrs"][match.group(1)] = match.group(2)
        else:
            stack[-1]["attrs"][match.group(4)] = match.group(5).strip('"')
        position = match.end()
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return stack[0]["groups"]


def groups(parent, kind):
    return [group for group in parent["groups"] if group["type"] == kind]


def pin_energy(pin, where):
    tables = [table for power in groups(pin, "internal_power") for table in power["groups"]
              if table["type"] in ("rise_power", "fall_power")]
    values = {float(v) for table in tables for v in re.findall(r"[-\d.eE+]+", table["attrs"].get("values", ""))}
    if len(values) > 1:
        fail(f"{where}: energy depends on slew, edge or state")
    return values.pop() if values else None


def register_files(folder):
    cells = {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        for library in read_liberty(path):
            attrs = library["attrs"]
            energy_unit = unit_value(attrs.get("capacitive_load_unit"), "f") \
                * unit_value(attrs.get("voltage_unit"), "v") ** 2
            leakage_unit = unit_value(attrs.get("leakage_power_unit"), "w")
            for cell in groups(library, "cell"):
                if not groups(cell, "memory"):
                    continue
                # Only scalar pins add to an instance's internal power. The energy
                # that the bus groups (address, data, mask) state is left out.
                pins = {}
                for pin in groups(cell, "pin"):
                    energy = pin_energy(pin, f"{path} {cell['name']}/{pin['name']}")
                    if energy is not None:
                        pins[pin["name"]] = (energy * energy_unit, pin["attrs"].get("clock") == "true")
                cells[cell["name"]] = (pins, float(cell["attrs"].get("cell_leakage_power", 0)) * leakage_unit)
    return cells

# ----------------------------------------------------------------------------
# Breakdown of one sign-off run
# ----------------------------------------------------------------------------

def breakdown(folder, limits_path):
    report = json.loads(need(folder / "report.json").read_text())
    limits_path = limits_path or Path("signoff") / f"{report.get('top')}.limits.toml"
    missing = [name for name in FIGURES if name not in report.get("figures", {})]
    if missing:
        fail(f"{folder}/report.json has no {', '.join(missing)}")

    # instances
    rows = []
    with open(need(folder / "power/instances.tsv"), newline="") as handle:
        table = csv.reader(handle, delimiter="\t")
        if next(table, None) != HEADER:
            fail(f"{handle.name}: header not read")
        for number, fields in enumerate(table, 2):
            try:
                name, cell, internal, switching, leakage, total = fields
                internal, switching, leakage, total = map(float, (internal, switching, leakage, total))
            except ValueError:
                fail(f"{handle.name} line {number} not read")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{handle.name} line {number}: total of {name} is not the sum of its parts")
            rows.append((plain(name), cell, internal, switching, leakage, total))
    names = {row[0] for row in rows}
    if len(names) != len(rows):
        fail(f"{len(rows) - len(names)} duplicate rows in instances.tsv")

    # clock network
    # Clock cells are those whose output carries a clock in the run's own timing
    # session, so the class matches the report's clock figure.
    text = need(folder / "power/clocks.log").read_text()
    if "SCRIPT FINISHED" not in text:
        fail(f"{folder}/power/clocks.log is incomplete")
    clocked = {plain(n) for n in re.findall(r"^GROUP clock (\S+)$", text, re.M)}

    # activity
    density = {}
    with open(need(folder / "activity/activity.tcl")) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('set "::so::activity('):
                match = ACTIVITY.match(line.rstrip("\n"))
                if not match:
                    fail(f"{handle.name} line {number} not read")
                density[plain(match.group(1))] = float(match.group(2))
    listed = clocked | {pin.rsplit(".", 1)[0] for pin in density if "." in pin}
    if listed - names:
        fail(f"no row in instances.tsv for {min(listed - names)} ({len(listed - names)} in all)")

    # fixed power and block runs
    fixed = tomllib.loads(need(limits_path).read_text()).get("power", {}).get("macro_mw", {})
    blocks = {}
    for note in report.get("checks", {}).get("power", {}).get("notes", []):
        for cell, stated in re.findall(r"each (\w+) counts with the ([\d.]+) mW of its own run", note):
            power = json.loads(need(folder.parent / cell / "report.json").read_text())["figures"]["power_mw"]
            if round(power, len(stated.split(".")[-1])) != float(stated):
                fail(f"the {cell} run has {power:.4f} mW, sign-off counted {stated} mW")
            blocks[cell] = power * 1e-3
    files = register_files(folder)

    # classes and units
    classes, units, sums, tiles = defaultdict(float), defaultdict(float), defaultdict(float), []
    for name, cell, internal, switching, leakage, total in rows:
        leaf = name.rsplit(".", 1)[-1]
        unit = name.split(".")[0] if "." in name else None
        sums["internal"] += internal
        sums["switching"] += switching
        sums["leakage"] += leakage
        sums["clock"] += total if name in clocked else 0.0

        # register files
        if cell in files:
            pins, cell_leakage = files[cell]
            missing = [pin for pin in pins if f"{name}.{pin}" not in density]
            if missing:
                fail(f"no activity on {name}.{missing[0]}")
            parts = {pin: density[f"{name}.{pin}"] * energy for pin, (energy, _) in pins.items()}
            if abs(sum(parts.values()) - internal) > TOLERANCE * internal:
                fail(f"{name}: {sum(parts.values()) * 1e3:.4f} mW from its pins, {internal * 1e3:.4f} mW internal")
            if abs(cell_leakage - leakage) > TOLERANCE * cell_leakage:
                fail(f"{name}: leakage is not the Liberty's")
            if cell not in fixed:
                fail(f"{limits_path} has no fixed power for {cell}")
            clocks = [pin for pin, (_, is_clock) in pins.items() if is_clock]
            for pin in clocks:
                if pin not in CLASSES:
                    fail(f"{cell} clock pin {pin} has no class")
                classes[pin] += parts[pin]
            classes["rf_pins"] += internal - sum(parts[pin] for pin in clocks) + switching
            classes["rf_leakage"] += leakage
            classes["rf_fixed"] += fixed[cell] * 1e-3
            sums["macro"] += total + fixed[cell] * 1e-3
            units[unit or "top-level logic"] += total + fixed[cell] * 1e-3
            continue

        # tiles
        if cell in blocks:
            if total != 0:
                fail(f"{name}: {cell} has power of its own in instances.tsv")
            tiles.append(cell)
            classes["tiles"] += blocks[cell]
            sums["macro"] += blocks[cell]
            units["tiles"] += blocks[cell]
            continue

        # standard cells
        match = STD_CELL.match(cell)
        family = next((f for f, p in FAMILIES if match and p.match(match.group(1))), None)
        if family is None:
            fail(f"{name}: cell {cell} has no class")
        if name in clocked:
            if family not in ("gate", "buffer"):
                fail(f"{name}: {cell} drives a clock")
            kind = "clock"
        elif family == "gate":
            fail(f"{name}: clock gate off the clock network")
        elif leaf.startswith("spare_cell_"):
            kind = "spare"
        elif re.match(r"hold\d+$", leaf):
            kind = "hold"
        else:
            kind = "register" if family == "register" else "logic"
        classes[kind] += internal + switching
        classes["leakage"] += leakage

        if unit is None:
            flat = {"clock": "clock tree", "hold": "hold buffers", "spare": "spare cells"}
            unit = flat.get(kind) or ("fillers and taps" if family == "physical" else
                                      "repair buffers" if REPAIR.match(name) else
                                      "port buffers" if PORT.match(name) else "top-level logic")
        units[unit] += total

    return {"top": report["top"], "folder": folder, "figures": report["figures"],
            "classes": classes, "units": units, "sums": sums, "tiles": tiles}

# ----------------------------------------------------------------------------
# Reconciliation and tables
# ----------------------------------------------------------------------------

def reconcile(run, label, lines):
    failed = False
    pairs = [("power_mw", sum(run["classes"].values())), ("internal_power_mw", run["sums"]["internal"]),
             ("switching_power_mw", run["sums"]["switching"]), ("leakage_power_mw", run["sums"]["leakage"]),
             ("clock_power_mw", run["sums"]["clock"]), ("macro_power_mw", run["sums"]["macro"])]
    for figure, value in pairs:
        reported = run["figures"][figure]
        ok = abs(value * 1e3 - reported) <= TOLERANCE * abs(reported) + 1e-9
        failed |= not ok
        lines.append(f"{'pass' if ok else 'FAIL'}  {label}{figure:<20} sign-off {reported:8.3f}  "
                     f"breakdown {value * 1e3:8.3f}  (within {TOLERANCE:.1%})")
    return failed


def milliwatts(value, signed=False):
    return f"{value * 1e3:{'+' if signed else ''}.3f}".replace("-0.000", "0.000").replace("+0.000", "0.000")


def format_table(header, rows, rst):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    line = lambda row: "  ".join([row[0].ljust(widths[0])] + [c.rjust(w) for c, w in zip(row[1:], widths[1:])])
    rule = ["  ".join("=" * width for width in widths)] if rst else []
    return rule + [line(header)] + rule + [line(row) for row in rows] + rule


def tables(after, before, rst):
    runs = [run for run in (before, after) if run]
    tiles = next((run["tiles"] for run in runs if run["tiles"]), [])
    names = {**CLASSES, "tiles": f"Tiles ({len(tiles)} x {tiles[0]})" if tiles else "Tiles"}
    found = set().union(*(run["units"] for run in runs))
    units = sorted(found - set(FLAT_UNITS)) + [unit for unit in FLAT_UNITS if unit in found]
    lines = []
    for title, key, order in (("Class", "classes", list(CLASSES)), ("Unit", "units", units)):
        label = (lambda k: names.get(k, k)) if key == "classes" else str
        first, last = [defaultdict(float, run[key], Total=sum(run[key].values())) for run in (runs[0], runs[-1])]
        if before:
            lines.append(f"Power of {after['top']} by {title.lower()}, before ({before['folder']}) "
                         f"and after ({after['folder']})")
            header = [title, "Before (mW)", "After (mW)", "Change (mW)"]
            rows = [[label(k), milliwatts(first[k]), milliwatts(last[k]), milliwatts(last[k] - first[k], True)]
                    for k in order + ["Total"]]
        else:
            lines.append(f"Power of {after['top']} by {title.lower()} ({after['folder']})")
            header = [title, "Power (mW)", "Share (%)"]
            rows = [[label(k), milliwatts(last[k]), f"{100 * last[k] / last['Total']:.1f}"]
                    for k in order + ["Total"]]
        lines += [""] + format_table(header, rows, rst) + [""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off power of one level by class and unit.")
    parser.add_argument("folder", type=Path, help="sign-off run folder of the level")
    parser.add_argument("--before", type=Path, help="an earlier run folder of the same level")
    parser.add_argument("--limits", type=Path, help="locked limits, signoff/<top>.limits.toml by default")
    parser.add_argument("--rst", action="store_true", help="reStructuredText simple tables")
    parser.add_argument("--out", type=Path, help="file to write the report to as well")
    arguments = parser.parse_args()

    after = breakdown(arguments.folder, arguments.limits)
    before = breakdown(arguments.before, arguments.limits) if arguments.before else None
    if before and before["top"] != after["top"]:
        fail(f"{arguments.before} holds {before['top']}, {arguments.folder} holds {after['top']}")
    lines = tables(after, before, arguments.rst)
    failed, checked = False, []
    for run, label in ((before, "before  "), (after, "after   " if before else "")):
        failed |= bool(run) and reconcile(run, label, checked)
    lines += ["Reconciliation with the sign-off figures::", ""] + ["   " + line for line in checked] \
        if arguments.rst else checked
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
    if failed:
        sys.exit("FAIL  the breakdown does not add up to the sign-off figures")


if __name__ == "__main__":
    main()
