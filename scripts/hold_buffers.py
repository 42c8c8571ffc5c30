# ============================================================================
# hold_buffers.py : cells that each stage of a level added
# ============================================================================
# usage: openroad -python -no_init -exit scripts/hold_buffers.py --design DESIGN
#          [--level NAME] --out OUT.json STAGE.odb [STAGE.odb ...]

import argparse
import collections
import json
import os
import re
import sys

import odb

# OpenROAD's repair_timing -hold names each buffer hold<N>, and the tree
# stage's own delay cells (hold_cells.tcl) are hold_cell_<N>_buf, which
# insert_buffer may number further. The buffers that hold_eco.tcl inserts
# under names of its own are clock-plan stages, clock-leaf splits (both on
# clock nets) and splits of overloaded signal nets, none of them for hold.
HOLD_NAME = re.compile(r"(?:^|/)(?:hold\d+|hold_cell_\d+_buf\w*)$")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_NAME = re.compile(r"(?:^|/)(clkbuf|clkload)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KINDS = ("hold", "repair", "clock", "fill", "other")
HOLD_ENDS = ("scan", "macro", "register", "port", "logic")
DATABASE_MAGIC = b"EHTABDAN"


class StageError(Exception):
    pass


# ---------------------------------------------------------------- classes
def is_clock_net(net):
    return net is not None and net.getSigType() == "CLOCK"


def kind_of(inst):
    name = inst.getName()
    master = inst.getMaster()
    if HOLD_NAME.search(name):
        return "hold"
    if master.getType() in PHYSICAL_TYPES or PHYSICAL_NAME.match(master.getName()):
        return "fill"
    if CLOCK_GATE.match(master.getName()) or CLOCK_NAME.search(name):
        return "clock"
    if not REGISTER.match(master.getName()) and \
            any(is_clock_net(iterm.getNet()) for iterm in inst.getITerms()):
        return "clock"
    if REPEATER.match(master.getName()):
        return "repair"
    return "other"


def hold_end(inst):
    """Where a hold buffer's path goes, through further repeaters: a scan
    input (a flop's SI or a hardened block's scan_in), another macro pin,
    another register pin, a port or other logic, in that order."""
    ends = set()
    output = inst.getFirstOutput()
    frontier = [output.getNet()] if output is not None and output.getNet() is not None else []
    seen = set()
    while frontier and len(seen) < 64:
        net = frontier.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        if net.getBTerms():
            ends.add("port")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = load.getMaster()
            if pin == "SI" or (master.isBlock() and pin.startswith("scan_in")):
                ends.add("scan")
            elif master.isBlock():
                ends.add("macro")
            elif REGISTER.match(master.getName()):
                ends.add("register")
            elif REPEATER.match(master.getName()):
                following = load.getFirstOutput()
                if following is not None and following.getNet() is not None:
                    frontier.append(following.getNet())
            else:
                ends.add("logic")
    return next((end for end in HOLD_ENDS if end in ends), "none")


# ---------------------------------------------------------------- stages
def read_stage(path, design):
    if not os.path.isfile(path):
        raise StageError(f"{path} not found")
    with open(path, "rb") as handle:
        if handle.read(len(DATABASE_MAGIC)) != DATABASE_MAGIC:
            raise StageError(f"{path} is not an OpenDB database")
    print(f"hold_buffers: reading {path}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise StageError(f"{path} holds no block")
    block = chip.getBlock()
    if block.getName() != design:
        raise StageError(f"{path} holds the design {block.getName()}, not {design}")
    return database, block


def survey(block, before):
    """Masters of every instance, and the kind of those not in before."""
    masters = {}
    added = {}
    for inst in block.getInsts():
        name = inst.getName()
        masters[name] = inst.getMaster().getName()
        if before is not None and name not in before:
            kind = kind_of(inst)
            added[name] = (kind, hold_end(inst) if kind == "hold" else None)
    return masters, added


def stage_figures(stage, path, masters, added, before):
    hold_now = {name: master for name, master in masters.items() if HOLD_NAME.search(name)}
    figures = {
        "stage": stage,
        "database": path,
        "instances": len(masters),
        "hold_present": len(hold_now),
        "hold_present_masters": dict(collections.Counter(hold_now.values()).most_common()),
    }
    if before is None:
        figures["added"] = None
        return figures
    counts = collections.Counter(kind for kind, _ in added.values())
    hold_added = [name for name, (kind, _) in added.items() if kind == "hold"]
    figures |= {
        "added": {kind: counts.get(kind, 0) for kind in KINDS},
        "added_total": len(added),
        "removed": sum(1 for name in before if name not in masters),
        "hold_removed": sum(1 for name in before if HOLD_NAME.search(name) and name not in masters),
        "resized": sum(1 for name, master in masters.items() if name in before and before[name] != master),
        "hold_added": len(hold_added),
        "hold_added_ends": dict(collections.Counter(added[name][1] for name in hold_added).most_common()),
        "hold_added_masters": dict(collections.Counter(masters[name] for name in hold_added).most_common()),
    }
    return figures


# ---------------------------------------------------------------- table
def table(summary):
    lines = [f"Cells added by each stage of {summary['level']} ({summary['design']})", "",
             f"{'stage':16s} {'cells':>8s} {'hold':>8s} {'on scan':>8s} {'repair':>8s} {'clock':>8s} "
             f"{'fill':>8s} {'other':>8s} {'removed':>8s} {'resized':>8s} {'hold now':>9s}"]
    for figures in summary["stages"]:
        if figures["added"] is None:
            lines.append(f"{figures['stage']:16s} {figures['instances']:8d} {'start':>8s} {'':8s} {'':8s} "
                         f"{'':8s} {'':8s} {'':8s} {'':8s} {'':8s} {figures['hold_present']:9d}")
            continue
        added = figures["added"]
        lines.append(f"{figures['stage']:16s} {figures['instances']:8d} {added['hold']:8d} "
                     f"{figures['hold_added_ends'].get('scan', 0):8d} {added['repair']:8d} {added['clock']:8d} "
                     f"{added['fill']:8d} {added['other']:8d} {figures['removed']:8d} "
                     f"{figures['resized']:8d} {figures['hold_present']:9d}")
    lines.append("")
    for figures in summary["stages"][1:]:
        if figures["hold_added"]:
            shown = ", ".join(f"{master} {count}" for master, count in figures["hold_added_masters"].items())
            lines.append(f"{figures['stage']:16s} hold buffers added: {shown}")
            shown = ", ".join(f"{end} {count}" for end, count in figures["hold_added_ends"].items())
            lines.append(f"{'':16s} ending at: {shown}")
    final = summary["final"]
    shown = ", ".join(f"{master} {count}" for master, count in final["hold_present_masters"].items()) or "none"
    lines.append(f"{final['stage']:16s} hold buffers present: {final['hold_present']} ({shown})")
    lines.append(f"{'':16s} hold buffers added over the stages: {summary['hold_added_total']}")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="cells that each stage of a level added")
    parser.add_argument("--design", required=True, help="block name that every database must hold")
    parser.add_argument("--level", help="name of the level in the figures, the design's by default")
    parser.add_argument("--out", required=True, help="JSON file; the table goes beside it as .txt")
    parser.add_argument("databases", nargs="*", help="stage databases in flow order")
    args = parser.parse_args()

    # Figures of an earlier run go first, so that a failed run leaves none.
    table_path = os.path.splitext(args.out)[0] + ".txt"
    for stale in (args.out, table_path):
        if os.path.isfile(stale):
            os.remove(stale)

    summary = {"design": args.design, "level": args.level or args.design, "stages": []}
    try:
        if not args.databases:
            raise StageError("no stage database given")
        stems = [os.path.basename(path).removesuffix(".odb") for path in args.databases]
        if len(set(map(os.path.abspath, args.databases))) != len(args.databases):
            raise StageError("a stage database is given twice")
        before = None
        for stage, path in zip(stems, args.databases):
            database, block = read_stage(path, args.design)
            masters, added = survey(block, before)
            summary["stages"].append(stage_figures(stage, path, masters, added, before))
            odb.dbDatabase.destroy(database)
            before = masters
    except (StageError, OSError) as error:
        print(f"hold_buffers: FAIL: {error}")
        return 1

    summary["final"] = {key: summary["stages"][-1][key] for key in ("stage", "hold_present", "hold_present_masters")}
    summary["hold_added_total"] = sum(figures.get("hold_added", 0) for figures in summary["stages"])
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(summary, handle, indent=1)
    text = table(summary)
    with open(table_path, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"hold_buffers: wrote {args.out}")
    return 0


sys.exit(main())
