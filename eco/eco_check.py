# ============================================================================
# eco_check.py : banned cells, change budget and macros after the ECO
# ============================================================================

import json
import os
import sys

import odb

CHANGE_LIMIT = 0.04
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def pins(block):
    """{port: sorted pin shapes}."""
    shapes = {}
    for bterm in block.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes[bterm.getName()] = sorted(boxes)
    return shapes


def cells(block):
    """{name: (master, x, y, orientation)} of logic cells, and the same of macros."""
    logic, macros = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster()
        place = (master.getName(), *inst.getLocation(), inst.getOrient())
        if master.isBlock():
            macros[inst.getName()] = place
        elif master.isCore() and master.getType() not in PHYSICAL:
            logic[inst.getName()] = place
    return logic, macros


frozen_path, eco_path, banned_path, report_path = sys.argv[1:5]
signoff_path = sys.argv[5] if len(sys.argv) > 5 else None
banned = set(open(banned_path).read().split())
frozen_block, eco_block = read(frozen_path), read(eco_path)
frozen, frozen_macros = cells(frozen_block)
eco, eco_macros = cells(eco_block)
frozen_pins, eco_pins = pins(frozen_block), pins(eco_block)

# ---------------------------------------------------------------- counts
was_banned = {name for name, place in frozen.items() if place[0] in banned}
replaced = {name for name in was_banned if name in eco and eco[name][0] not in banned}
remaining = sorted(name for name, place in eco.items() if place[0] in banned)
others = frozen.keys() - was_banned
added = eco.keys() - frozen.keys()
removed = others - eco.keys()
resized = {name for name in others & eco.keys() if frozen[name][0] != eco[name][0]}
moved = {name for name in others & eco.keys() if frozen[name][1:] != eco[name][1:]}
changed = added | removed | resized | moved
# A macro is compared by master name, place and orientation. The top's ECO
# takes the ECO lane's abstract under the same master name, which is a
# change that the ECO must make, and sign-off's macros check compares that
# abstract with the ECO lane's LEF.
macros_moved = sorted(name for name in frozen_macros if eco_macros.get(name) != frozen_macros[name])
pins_moved = sorted(name for name in frozen_pins.keys() | eco_pins.keys() if frozen_pins.get(name) != eco_pins.get(name))
limit = CHANGE_LIMIT * len(frozen)

# Every cell, replacements included, as sign-off counts them
kept = frozen.keys() & eco.keys()
all_counts = {
    "cells_added": len(eco.keys() - frozen.keys()),
    "cells_removed": len(frozen.keys() - eco.keys()),
    "cells_resized": sum(frozen[name][0] != eco[name][0] for name in kept),
    "cells_moved": sum(frozen[name][1:] != eco[name][1:] for name in kept),
}

# Sign-off's own figures of the same run, when its report is given
failures = []
signoff = {}
if signoff_path:
    try:
        figures = json.load(open(signoff_path))["figures"]
        signoff = {key: figures[key] for key in all_counts}
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append(f"sign-off figures unreadable in {signoff_path} ({error!r})")

rows = [
    ("Standard-cell instances, frozen", len(frozen), ""),
    ("Standard-cell instances, ECO", len(eco), ""),
    ("Banned instances, frozen", len(was_banned), ""),
    ("Banned instances replaced", len(replaced), f"{len(was_banned)} required"),
    ("Banned instances remaining", len(remaining), "0 allowed"),
    ("Other cells added", len(added), ""),
    ("Other cells removed", len(removed), ""),
    ("Other cells resized", len(resized), ""),
    ("Other cells moved", len(moved), ""),
    ("Other cells changed", len(changed), f"under {limit:.0f} ({CHANGE_LIMIT:.0%})"),
    ("Other cells changed, % of frozen", f"{100 * len(changed) / len(frozen):.2f}", f"under {CHANGE_LIMIT:.0%}"),
    ("Macros moved or changed", len(macros_moved), "0 allowed"),
    ("Pins moved or changed", len(pins_moved), "0 allowed"),
]
rows += [(f"All {key.replace('_', ' ')}", value, f"sign-off {signoff[key]}" if key in signoff else "")
         for key, value in all_counts.items()]
if was_banned - eco.keys():
    failures.append(f"{len(was_banned - eco.keys())} banned instances of the frozen design were removed rather than replaced")
if remaining:
    failures.append(f"banned instances remain, for example {', '.join(remaining[:5])}")
if len(changed) >= limit:
    failures.append(f"{len(changed)} other cells changed, {len(changed) / len(frozen):.2%} of the standard cells")
if macros_moved:
    failures.append(f"macros moved or changed: {', '.join(macros_moved[:5])}")
if pins_moved:
    failures.append(f"pins moved or changed: {', '.join(pins_moved[:5])}")

# ---------------------------------------------------------------- report
lines = [f"{'Count':<36}{'Value':>8}  Bar"] + [f"{label:<36}{value:>8}  {bar}" for label, value, bar in rows]
lines += [f"FAIL: {failure}" for failure in failures]
lines.append(f"ECO check {'failed' if failures else 'passed'} on {eco_path}")
with open(report_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines), flush=True)

# OpenROAD's Python prints a traceback for sys.exit, so the status is set directly.
os._exit(1 if failures else 0)
