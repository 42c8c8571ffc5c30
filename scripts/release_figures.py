#!/usr/bin/env python3
# ============================================================================
# release_figures.py : power, area and hold figures of one build
# ============================================================================

import argparse
import json
import os
import sys

# Where the checks of each design write their figures under the build
# folder, as make check-flat-timing, check-idle-power and hold-buffers do
DESIGNS = {"frozen": "checks2", "eco": "checks2_eco"}
LEVELS = {"lane": "bwca_lane", "top": "bwca"}
INSERTION_SESSION = "func_SS"

# Stages of each level as make hold-buffers lists them. The ECO levels
# count from their frozen level's final database.
STAGES = {
    ("frozen", "lane"): "3_place 4_cts 5_1_grt 5_2_drt 5_route 6_final",
    ("frozen", "top"):  "3_place 4_cts 5_1_grt 5_2_drt 5_2_round 5_4_fix 5_5_join 5_route 6_final",
    ("eco", "lane"):    "6_final 6_0_eco_place 6_0_eco_route 6_0_eco_repair 6_1_fill 6_final",
    ("eco", "top"):     "6_final 6_0_eco_place 6_0_eco_route 6_0_eco_repair 6_0_eco_clock 6_1_fill 6_final",
}


class Missing(Exception):
    pass


def load(path, what):
    if not os.path.isfile(path):
        raise Missing(f"{what}: {path} not found")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise Missing(f"{what}: {path} cannot be read ({error})")


def field(table, keys, what, path):
    value = table
    for key in keys:
        if not isinstance(value, dict) or key not in value or value[key] is None:
            raise Missing(f"{what}: {path} has no {'.'.join(keys)}")
        value = value[key]
    return value


# ---------------------------------------------------------------- figures
def power_figures(folder):
    path = os.path.join(folder, "idle_power", "idle_power.json")
    summary = load(path, "idle power")
    what = "idle power"
    memories = ("runs", "idle", "groups", "top macros")
    internal, switching, leakage = (field(summary, memories + (key,), what, path)
                                    for key in ("internal_w", "switching_w", "leakage_w"))
    return path, f"idle power {summary.get('verdict')}", {
        "top_memories_idle_dynamic_mw": (internal + switching) * 1e3,
        "top_memories_idle_leakage_mw": leakage * 1e3,
        "block_idle_mw": field(summary, ("idle_total_mw",), what, path),
        "block_workload_mw": field(summary, ("workload_total_mw",), what, path),
        "cells_idle_mw": field(summary, ("idle_cells_mw",), what, path),
        "cells_workload_mw": field(summary, ("workload_cells_mw",), what, path),
        "cells_idle_pct": field(summary, ("idle_pct",), what, path),
    }


def insertion_figure(folder):
    path = os.path.join(folder, "flat_timing", "flat_timing.json")
    summary = load(path, "flat timing")
    if summary.get("clocks") != "propagated":
        raise Missing(f"flat timing: {path} was timed with {summary.get('clocks')} clocks")
    mean = field(summary, ("sessions", INSERTION_SESSION, "insertion", "top", "mean_ns"), "flat timing", path)
    return path, f"flat timing {summary.get('verdict')}", {"top_insertion_ss_ps": mean * 1e3}


def hold_figures(folder, design_kind, level, design):
    path = os.path.join(folder, "hold_buffers", f"{design}.json")
    summary = load(path, "hold buffers")
    if summary.get("design") != design:
        raise Missing(f"hold buffers: {path} holds {summary.get('design')}, not {design}")
    if not summary.get("stages"):
        raise Missing(f"hold buffers: {path} holds no stage")
    stages = " ".join(figures["stage"] for figures in summary["stages"])
    if stages != STAGES[(design_kind, level)]:
        raise Missing(f"hold buffers: {path} counts the stages {stages}, "
                      f"not every stage: {STAGES[(design_kind, level)]}")
    return path, f"stages {stages}", {
        f"{level}_hold_added": field(summary, ("hold_added_total",), "hold buffers", path),
        f"{level}_hold_present": field(summary, ("final", "hold_present"), "hold buffers", path),
    }


def area_figure(path):
    report = load(path, "sign-off")
    name = report.get("name") or ""
    design = "eco" if name.endswith("_eco") else "frozen"
    level = next((level for level, block in LEVELS.items() if name.removesuffix("_eco") == block), None)
    if level is None:
        raise Missing(f"sign-off: {path} is the report of {name or 'no design'}, not of a level")
    area = field(report, ("figures", "cell_area_um2"), "sign-off", path)
    return design, report.get("verdict"), {f"{level}_cell_area_um2": area}


# ---------------------------------------------------------------- table
ROWS = [
    ("top_memories_idle_dynamic_mw", "Top memories idle, internal + switching (mW, TT)", "{:.3f}"),
    ("top_memories_idle_leakage_mw", "Top memories idle, leakage (mW, TT)", "{:.3f}"),
    ("block_idle_mw", "Block idle, cells and memories (mW, TT)", "{:.3f}"),
    ("block_workload_mw", "Block workload, cells and memories (mW, TT)", "{:.3f}"),
    ("cells_idle_mw", "Standard cells idle (mW, TT)", "{:.3f}"),
    ("cells_workload_mw", "Standard cells workload (mW, TT)", "{:.3f}"),
    ("cells_idle_pct", "Standard cells idle share (%)", "{:.1f}"),
    ("lane_hold_added", "Lane hold buffers added over its stages", "{:d}"),
    ("lane_hold_present", "Lane hold buffers in its final database", "{:d}"),
    ("top_hold_added", "Top hold buffers added over its stages", "{:d}"),
    ("top_hold_present", "Top hold buffers in its final database", "{:d}"),
    ("top_insertion_ss_ps", "Top core-clock register insertion, mean (ps, SS)", "{:.1f}"),
    ("lane_cell_area_um2", "Lane standard-cell area (um2)", "{:.2f}"),
    ("top_cell_area_um2", "Top standard-cell area (um2)", "{:.2f}"),
]
AREA_KEYS = {"lane_cell_area_um2", "top_cell_area_um2"}


def main():
    parser = argparse.ArgumentParser(description="power, area and hold figures of one build")
    parser.add_argument("--build", default="build", help="build folder that holds checks2 and checks2_eco")
    parser.add_argument("--designs", nargs="+", choices=list(DESIGNS), default=list(DESIGNS))
    parser.add_argument("--signoff", action="append", default=[], metavar="REPORT",
                        help="a sign-off report.json, for the standard-cell area of its level")
    parser.add_argument("--partial", action="store_true", help="print what there is and exit 0 when inputs are missing")
    parser.add_argument("--out", help="JSON file of the figures")
    args = parser.parse_args()

    figures = {design: {} for design in args.designs}
    sources = []
    missing = []

    # ---------------------------------------------------------------- inputs
    for design in args.designs:
        folder = os.path.join(args.build, DESIGNS[design])
        readers = [lambda: power_figures(folder), lambda: insertion_figure(folder)]
        readers += [lambda level=level, block=block: hold_figures(folder, design, level, block)
                    for level, block in LEVELS.items()]
        for reader in readers:
            try:
                path, note, found = reader()
            except Missing as error:
                missing.append(f"{design}: {error}")
                continue
            figures[design] |= found
            sources.append(f"{design:6s} {path} ({note})")

    for path in args.signoff:
        try:
            design, verdict, found = area_figure(path)
        except Missing as error:
            missing.append(str(error))
            continue
        if design not in figures:
            missing.append(f"sign-off: {path} is of the {design} design, which is not asked for")
            continue
        figures[design] |= found
        sources.append(f"{design:6s} {path} (sign-off {verdict})")
    if args.signoff:
        for design in args.designs:
            for key in sorted(AREA_KEYS - figures[design].keys()):
                missing.append(f"{design}: sign-off: no report gives the {key.split('_')[0]}'s cell area")

    # ---------------------------------------------------------------- table
    columns = args.designs
    print(f"release_figures: {args.build}")
    print(f"  {'':52s}" + "".join(f"{design:>12s}" for design in columns))
    for key, label, form in ROWS:
        if key in AREA_KEYS and not args.signoff:
            continue
        cells = []
        for design in columns:
            value = figures[design].get(key)
            cells.append(f"{form.format(value) if value is not None else 'missing':>12s}")
        print(f"  {label:52s}" + "".join(cells))
    if "eco" in columns:
        print("  the ECO's stages start from the frozen level's final database")
    if not args.signoff:
        print("  standard-cell area not shown: no sign-off report given")
    print("sources:")
    for line in sources:
        print(f"  {line}")
    for line in missing:
        print(f"release_figures: missing: {line}")

    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            json.dump({"build": args.build, "figures": figures, "missing": missing}, handle, indent=1)

    if missing and not args.partial:
        print(f"release_figures: FAIL: {len(missing)} inputs missing")
        return 1
    if missing:
        print(f"release_figures: PARTIAL: {len(missing)} inputs missing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
