# ============================================================================
# eco_check.py : banned cells, change budget and macros after the ECO
# ============================================================================

import os
import sys

import odb

CHANGE_LIMIT = 0.04
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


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
banned = set(open(banned_path).read().split())
frozen, frozen_macros = cells(read(frozen_path))
eco, eco_macros = cells(read(eco_path))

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
macros_moved = sorted(name for name in frozen_macros if eco_macros.get(name) != frozen_macros[name])
limit = CHANGE_LIMIT * len(frozen)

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
    ("Macros moved or changed", len(macros_moved), "0 allowed"),
]
failures = []
if len(replaced) != len(was_banned):
    failures.append(f"{len(was_banned) - len(replaced)} banned instances of the frozen design were removed rather than replaced")
if remaining:
    failures.append(f"banned instances remain, for example {', '.join(remaining[:5])}")
if len(changed) >= limit:
    failures.append(f"{len(changed)} other cells changed, {len(changed) / len(frozen):.2%} of the standard cells")
if macros_moved:
    failures.append(f"macros moved or changed: {', '.join(macros_moved[:5])}")

# ---------------------------------------------------------------- report
lines = [f"{'Count':<36}{'Value':>8}  Bar"] + [f"{label:<36}{value:>8}  {bar}" for label, value, bar in rows]
lines += [f"FAIL: {failure}" for failure in failures]
lines.append(f"ECO check {'failed' if failures else 'passed'} on {eco_path}")
with open(report_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines), flush=True)

# OpenROAD's Python prints a traceback for sys.exit, so the status is set directly.
os._exit(1 if failures else 0)
