#!/usr/bin/env python3
# ============================================================================
# kit_update.py : kit update written from the installed ASAP7 platform
# ============================================================================

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------- kit
PARTS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVORS = ("LVT", "RVT", "SLVT", "SRAM")
RAISED_LAYERS = range(2, 8)
CAPACITANCE_SCALE = 1.10

# A cell whose output resistance lies within 10% of a weaker one's has the
# same drive, and the smaller of the two counts as the weaker. The hold
# buffers (HB1 to HB4) differ in delay and area but not in drive.
SAME_DRIVE = 0.90

NAME = re.compile(r"^(?P<stem>[A-Z]+)(?P<stage>\d*)x(?P<drive>\d+(?:p\d+)?|p\d+)(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<flavor>\w+)$")


# ---------------------------------------------------------------- Liberty
def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def load_templates(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        templates[name] = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
    return templates


def output_resistance(pin_text, templates, cell):
    """Mean slope of delay against load (ps/fF, so kohm) at the middle input slew."""
    slopes = []
    table = re.compile(r"cell_(?:rise|fall)\s*\(\s*(\w+)\s*\)\s*\{\s*index_1\s*\(\s*\"([^\"]*)\"\s*\)\s*;"
                       r"\s*index_2\s*\(\s*\"([^\"]*)\"\s*\)\s*;\s*values\s*\((.*?)\)\s*;", re.S)
    for template, slews, loads, values in table.findall(pin_text):
        if templates.get(template, {}).get("variable_2") != "total_output_net_capacitance":
            sys.exit(f"kit_update: {cell} has a delay table ({template}) that is not indexed by load second")
        slews, loads, values = numbers(slews), numbers(loads), numbers(values)
        if len(values) != len(slews) * len(loads) or len(loads) < 2:
            sys.exit(f"kit_update: {cell} has a delay table of the wrong size")
        row = values[len(slews) // 2 * len(loads):][:len(loads)]
        slopes.append((row[-1] - row[0]) / (loads[-1] - loads[0]))
    return sum(slopes) / len(slopes) if slopes else None


def read_cells(path):
    """Every cell of one Liberty file as (name, area, kind, resistance)."""
    text = read_text(path)
    templates = load_templates(text)
    cells = []
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r"\s*\"?(\w+)\"?\s*\)", chunk)[1]
        area = float(re.search(r"\barea\s*:\s*([\d.eE+-]+)", chunk)[1])
        pins = {}
        for pin_name, body in re.findall(r"(?<![\w])pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=(?<![\w])pin\s*\(|\Z)", chunk, re.S):
            direction = re.search(r"direction\s*:\s*(\w+)", body)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", body)
            pins[pin_name] = (direction[1] if direction else "", function[1].replace(" ", "") if function else "", body)
        inputs = [pin for pin, (direction, _, _) in pins.items() if direction == "input"]
        outputs = [pin for pin, (direction, _, _) in pins.items() if direction == "output"]
        kind = "other"
        if "clock_gating_integrated_cell" in chunk:
            kind = "clock gate"
        elif re.search(r"(?<![\w])(ff|latch|ff_bank|latch_bank|statetable)\s*\(", chunk):
            kind = "sequential"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = pins[outputs[0]][1]
            if function == inputs[0]:
                kind = "buffer"
            elif function in (f"!{inputs[0]}", f"({inputs[0]})'", f"{inputs[0]}'", f"(!{inputs[0]})"):
                kind = "inverter"
        resistance = None
        if kind in ("buffer", "inverter", "clock gate"):
            resistance = output_resistance(pins[outputs[0]][2], templates, name)
            if resistance is None:
                sys.exit(f"kit_update: {name} has no delay table on {outputs[0]}")
        cells.append((name, area, kind, resistance))
    return cells


# ---------------------------------------------------------------- bans
def drive_order(members):
    """Family members from the weakest drive to the strongest."""
    ordered, group = [], []
    for cell in sorted(members, key=lambda cell: -cell[3]):
        if group and cell[3] < SAME_DRIVE * group[0][3]:
            ordered += sorted(group, key=lambda one: one[1])
            group = []
        group.append(cell)
    return ordered + sorted(group, key=lambda one: one[1])


def find_bans(libraries):
    """{banned cell: (family, rule, replacement, resistance, area)}."""
    bans = {}
    orders = {}
    for flavor, cells in libraries.items():
        families = {}
        for cell in cells:
            match = NAME.match(cell[0])
            if cell[2] in ("buffer", "inverter", "clock gate") and match:
                families.setdefault((match["stem"], cell[2]), []).append(cell)
        for (stem, kind), members in sorted(families.items()):
            order = drive_order(members)
            orders[order[0][0]] = order
            weakest = order[0]
            bans[weakest[0]] = [stem, f"weakest {kind}", None, weakest[3], weakest[1]]

    names = {cell[0]: cell for cells in libraries.values() for cell in cells}
    for cell in libraries.get("SLVT", []):
        if cell[2] in ("sequential", "clock gate"):
            match = NAME.match(cell[0])
            stem = match["stem"] if match else cell[0]
            if cell[0] in bans:
                bans[cell[0]][1] += ", SLVT"
            else:
                bans[cell[0]] = [stem, "SLVT sequential", None, cell[3], cell[1]]

    # Next drive up in the same family, or the LVT (else RVT) twin of an
    # SLVT cell, followed until a cell that is not banned.
    def replacement(name, seen=()):
        if name in seen:
            sys.exit(f"kit_update: no allowed replacement for {name}")
        if "SLVT" in bans[name][1]:
            base = name[: -len("SL")]
            twin = next((base + tag for tag in ("L", "R") if base + tag in names), None)
            if twin is None:
                sys.exit(f"kit_update: {name} has no LVT or RVT twin")
            return twin if twin not in bans else replacement(twin, seen + (name,))
        order = orders[name]
        for cell in order[[one[0] for one in order].index(name) + 1:]:
            if cell[0] not in bans:
                return cell[0]
        sys.exit(f"kit_update: the family of {name} has no stronger allowed cell")

    for name in bans:
        bans[name][2] = replacement(name)
    return bans


# ---------------------------------------------------------------- raised RC
def raise_set_rc(source, target):
    raised = {}
    lines = []
    for line in source.read_text().splitlines():
        match = re.match(r"(\s*set_layer_rc\s+-layer\s+M(\d+)\s.*-capacitance\s+)(\S+)(.*)$", line)
        wire = re.match(r"(\s*set_wire_rc\s+-(?:signal|clock)\s.*-capacitance\s+)(\S+)(.*)$", line)
        if match and int(match[2]) in RAISED_LAYERS:
            line = f"{match[1]}{float(match[3]) * CAPACITANCE_SCALE:.5E}{match[4]}"
            raised[f"M{match[2]}"] = (float(match[3]), float(match[3]) * CAPACITANCE_SCALE)
        elif wire:
            # The default wire RC averages the signal layers, all of them in M2 to M7.
            line = f"{wire[1]}{float(wire[2]) * CAPACITANCE_SCALE:.5E}{wire[3]}"
            kind = re.search(r"-(signal|clock)", line)[1]
            raised[f"{kind} wire"] = (float(wire[2]), float(wire[2]) * CAPACITANCE_SCALE)
        lines.append(line)
    missing = {f"M{layer}" for layer in RAISED_LAYERS} - raised.keys()
    if missing:
        sys.exit(f"kit_update: {source} sets no capacitance for {', '.join(sorted(missing))}")
    header = f"# {source.name} of the kit with the capacitance of M2 to M7 raised by 10%"
    target.write_text("\n".join([header] + lines) + "\n")
    return raised


def raise_rules(source, target):
    """Coupling and fringe of every capacitance table of M2 to M7. Resistance tables are copied."""
    raised = {layer: 0 for layer in RAISED_LAYERS}
    row = re.compile(r"^[\d.eE+-]+(\s+[\d.eE+-]+){3}\s*$")
    lines, layer = [], None
    for line in source.read_text().splitlines():
        header = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
        if header:
            layer = int(header[1]) if int(header[1]) in RAISED_LAYERS and header[2] != "RESOVER" else None
        elif layer and row.match(line):
            distance, coupling, fringe, resistance = line.split()
            line = f"{distance} {float(coupling) * CAPACITANCE_SCALE:.6g} {float(fringe) * CAPACITANCE_SCALE:.6g} {resistance}"
            raised[layer] += 1
        lines.append(line)
    missing = [f"M{layer}" for layer, count in raised.items() if not count]
    if missing:
        sys.exit(f"kit_update: {source} has no capacitance table for {', '.join(missing)}")
    target.write_text("\n".join(lines) + "\n")
    return raised


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Writes the kit update from the installed ASAP7 platform.")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, default=Path("build/kit_update"))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    libraries = {}
    for flavor in FLAVORS:
        files = [path for part in PARTS for path in sorted((args.platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{part}_{flavor}_TT_nldm_*.lib*"))]
        if files:
            libraries[flavor] = [cell for path in files for cell in read_cells(path)]
    if not {"LVT", "RVT", "SLVT"} <= libraries.keys():
        sys.exit(f"kit_update: {args.platform} lacks the LVT, RVT or SLVT Liberty files")

    bans = find_bans(libraries)
    layers = raise_set_rc(args.platform / "setRC.tcl", args.out / "setRC.tcl")
    tables = raise_rules(args.platform / "rcx_patterns.rules", args.out / "rcx_patterns.rules")

    with open(args.out / "banned.tsv", "w") as out:
        out.write("cell\tfamily\trule\treplacement\n")
        for name, (family, rule, replacement, _, _) in sorted(bans.items()):
            out.write(f"{name}\t{family}\t{rule}\t{replacement}\n")
    (args.out / "dont_use.txt").write_text("".join(f"{name}\n" for name in sorted(bans)))

    # ---------------------------------------------------------------- summary
    summary = [f"{'Banned cell':<28}{'Family':<11}{'Rule':<24}{'R (kohm)':>9}{'Area (um2)':>11}  Replacement"]
    for name, (family, rule, replacement, resistance, area) in sorted(bans.items(), key=lambda item: (item[1][1] == "SLVT sequential", item[1][0], item[0])):
        drive = f"{resistance:.3f}" if resistance else "-"
        summary.append(f"{name:<28}{family:<11}{rule:<24}{drive:>9}{area:>11.5f}  {replacement}")
    weakest = sum(rule != "SLVT sequential" for _, rule, _, _, _ in bans.values())
    summary += ["", f"{len(bans)} cells banned: {weakest} of the weakest drive and {len(bans) - weakest} other SLVT sequential cells",
                "", f"{'Layer':<14}{'Kit (fF/um)':>13}{'Update (fF/um)':>16}{'Rule rows':>11}"]
    for name, (kit, update) in layers.items():
        rows = tables.get(int(name[1:]), "") if re.fullmatch(r"M\d+", name) else ""
        summary.append(f"{name:<14}{kit:>13.5E}{update:>16.5E}{rows:>11}")
    summary += ["", f"Capacitance raised by {CAPACITANCE_SCALE - 1:.0%} in setRC.tcl and in "
                f"{sum(tables.values())} coupling and fringe rows of the extraction rules"]
    (args.out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
