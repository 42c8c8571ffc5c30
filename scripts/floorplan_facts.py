# ============================================================================
# floorplan_facts.py : floorplan and scan facts of a placed database
# ============================================================================
# usage: openroad -python -no_init scripts/floorplan_facts.py LEVEL DB OUT.json

import json
import re
import sys
from pathlib import Path

import odb

STD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


# ---------------------------------------------------------------- settings
def make_settings(level):
    """Plain 'export NAME = VALUE' lines of the level's and shared settings."""
    values = {}
    for path in ("flow/common/settings.mk", f"flow/{level}/config.mk"):
        for line in Path(path).read_text().splitlines():
            match = re.match(r"export\s+(\w+)\s*=\s*(.*)$", line)
            if match:
                values[match[1]] = match[2].strip()
    return values


def synthesized_cell_area(level):
    """Standard cell area of the level's synthesized netlist."""
    path = Path(f"build/{level}/reports/asap7/{level}/base/synth_stat.txt")
    area = 0.0
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and STD_CELL.search(fields[2]):
            area += float(fields[1])
    return area


# ---------------------------------------------------------------- geometry
def microns(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def gap(first, second):
    """Distance between two boxes, 0 where they touch or overlap."""
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def pin_side(box, die):
    left, bottom, right, top = box
    distances = {"west": left - die[0], "south": bottom - die[1],
                 "east": die[2] - right, "north": die[3] - top}
    return min(distances, key=distances.get)


# ---------------------------------------------------------------- scan
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    """The clock port that a clock pin hangs from."""
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


REPEATER = re.compile(r"(BUF|INV|HB)")


def scan_step(net, segments, index):
    """The next scan element on a net, through repeaters that the flow added:
    a flop's SI, a block's scan_in, or the chain's own scan_out port."""
    frontier, seen = [net], set()
    while frontier:
        current = frontier.pop(0)
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        if any(bterm.getName() == f"scan_out[{index}]" for bterm in current.getBTerms()):
            return ("port", None)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster()
            if pin == "SI" and master.getName().startswith("SDFH"):
                return ("flop", inst)
            match = re.match(r"scan_in\[(\d+)\]$", pin)
            if match and master.isBlock() and int(match[1]) in segments:
                return ("segment", (inst, int(match[1])))
            if REPEATER.match(master.getName()) and len(seen) < 64:
                output = inst.getFirstOutput()
                if output is not None and output.getNet() is not None:
                    frontier.append(output.getNet())
    return (None, None)


def trace_chain(block, index, segments):
    """Follows scan_in[index] through scan inputs to scan_out[index]."""
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    length, own, clocks, last, ends = 0, 0, set(), None, False
    for _ in range(100000):
        kind, item = scan_step(net, segments, index)
        if kind == "flop":
            length += 1
            own += 1
            clocks.add(clock_root(item.findITerm("CLK")))
            last = item.getName()
            net = item.findITerm("QN").getNet()
        elif kind == "segment":
            inst, chain = item
            length += segments[chain]
            clocks.add(clock_root(inst.findITerm("clk_core")))
            last = f"{inst.getName()}/scan_out[{chain}]"
            net = inst.findITerm(f"scan_out[{chain}]").getNet()
        else:
            ends = kind == "port"
            break
    return {"index": index, "length": length, "flops": own,
            "clocks": sorted(c or "none" for c in clocks), "last": last, "ends_at_port": ends,
            "ends_on_first_stage": bool(last and "sync_meta" in last)}


# ---------------------------------------------------------------- facts
def main():
    level, database, output = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = microns(block.getDieArea(), dbu)
    core = microns(block.getCoreArea(), dbu)

    macros, cells = [], []
    std_area, slvt, count, flops = 0.0, 0, 0, []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = microns(inst.getBBox(), dbu)
        if master.isBlock():
            macros.append({"name": inst.getName(), "master": master.getName(),
                           "orient": inst.getOrient(), "box": box})
        elif STD_CELL.search(master.getName()) and master.getType() == "CORE":
            cells.append(box)
            std_area += master.getWidth() * master.getHeight() / dbu / dbu
            count += 1
            slvt += master.getName().endswith("_SL")
            if master.getName().startswith(("SDFH", "DFF")):
                flops.append(inst)

    rows = [microns(row.getBBox(), dbu) for row in block.getRows()]
    row_keepout = {macro["name"]: min((gap(macro["box"], row) for row in rows), default=5.0)
                   for macro in macros}

    # Cells sit on their rows only once the detailed placer has run.
    legal = not re.search(r"/3_[1-4]_[^/]*$", database)
    keepout = {}
    for macro in macros:
        nearby = [gap(macro["box"], cell) for cell in cells
                  if cell[2] > macro["box"][0] - 5 and cell[0] < macro["box"][2] + 5
                  and cell[3] > macro["box"][1] - 5 and cell[1] < macro["box"][3] + 5]
        keepout[macro["name"]] = min(nearby, default=5.0)

    pins, supply_layers = [], set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer)
                else:
                    pins.append({"name": bterm.getName(), "layer": layer,
                                 "side": pin_side(microns(box, dbu), die)})

    segments = {}
    lane_scan = Path("build/bwca_lane/views/bwca_lane_scan.txt")
    if level != "bwca_lane" and lane_scan.exists():
        for line in lane_scan.read_text().splitlines():
            fields = line.split()
            if len(fields) >= 3:
                segments[int(fields[0])] = int(fields[2])
    chain_count = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
    chains = [trace_chain(block, index, segments) for index in range(chain_count)]
    scan_flops = sum(1 for inst in flops if inst.getMaster().getName().startswith("SDFH"))
    unchained = scan_flops - sum(chain["flops"] for chain in chains)

    synthesized = {level: synthesized_cell_area(level)}
    if level == "bwca":
        synthesized["bwca_lane"] = synthesized_cell_area("bwca_lane")

    facts = {
        "level": level, "database": database, "die": die, "core": core,
        "settings": make_settings(level), "macros": macros, "legal": legal,
        "keepout_um": keepout, "row_keepout_um": row_keepout,
        "pins": pins, "supply_pin_layers": sorted(supply_layers), "chains": chains,
        "flops": len(flops), "scan_flops": scan_flops, "unchained_flops": unchained,
        "lane_segments": segments, "std_cells": count, "slvt_cells": slvt,
        "std_cell_area_um2": std_area, "synthesized_cell_area_um2": synthesized,
    }
    Path(output).write_text(json.dumps(facts, indent=1) + "\n")
    print(f"Wrote {output}: {len(macros)} macros, {len(pins)} pins, {len(chains)} chains.")


main()
