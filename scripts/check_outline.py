#!/usr/bin/env python3
# ============================================================================
# check_outline.py : top core aspect ratio and starting utilization
# ============================================================================

import argparse
import sys

import kit_cells

TOP_DB = "build/bwca/results/asap7/bwca/base/2_floorplan.odb"
LANE_DB = "build/bwca_lane/results/asap7/bwca_lane/base/3_place.odb"
TOP_SYNTH_DB = "build/bwca/results/asap7/bwca/base/1_synth.odb"
LANE_SYNTH_DB = "build/bwca_lane/results/asap7/bwca_lane/base/1_synth.odb"

ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
LANES = 4
MACROS = 23


def areas(summary, lane_name=None):
    """Standard-cell area with its taps, macro area and count, and lane instances."""
    cells = 0.0
    taps = 0.0
    cell_count = 0
    macros = 0.0
    macro_count = 0
    lanes = 0
    unknown = []
    for entry in summary["masters"]:
        area = entry["width"] * entry["height"] * entry["count"]
        name = entry["name"]
        if name == lane_name:
            lanes += entry["count"]
        elif kit_cells.is_standard(name):
            # Fillers are added after routing and take no part in utilization
            if not name.startswith("FILLER") and entry["type"] != "CORE_SPACER":
                cells += area
                cell_count += entry["count"]
                if entry["type"] == "CORE_WELLTAP":
                    taps += area
        elif entry["type"] == "BLOCK":
            macros += area
            macro_count += entry["count"]
        else:
            unknown.append(f"{name} ({entry['type']})")
    return cells, taps, cell_count, macros, macro_count, lanes, unknown


def utilization(top, lane, core_area):
    """Cells and macros of the top and four lanes over the top core, and its parts."""
    top_cells, top_taps, top_cell_count, top_macros, _, _, top_unknown = areas(top, lane["block"])
    lane_cells, lane_taps, lane_cell_count, lane_macros, _, _, lane_unknown = areas(lane)
    used = top_cells + top_macros + LANES * (lane_cells + lane_macros)
    parts = [("top cells", top_cells, top_cell_count, top_taps),
             ("lane cells", lane_cells, lane_cell_count, lane_taps),
             ("top macros", top_macros, None, None),
             ("lane macros", lane_macros, None, None)]
    return 100.0 * used / core_area, parts, top_unknown + lane_unknown


# A known miss stands in signoff/pending as a row whose key is PENDING_KEY,
# and is then reported without failing. A row over a passing item fails.
PENDING_KEY = "check_outline.bwca.utilization"


def pending_rows(path="signoff/pending"):
    rows = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split(None, 1)
                if fields and fields[0].startswith("check_outline."):
                    rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    except FileNotFoundError:
        pass
    return rows


def main():
    parser = argparse.ArgumentParser(description="top core aspect ratio and starting utilization")
    parser.add_argument("--top", default=TOP_DB, help="top floorplan database (.odb or .def)")
    parser.add_argument("--lane", default=LANE_DB, help="placed lane database (.odb or .def)")
    parser.add_argument("--top-synth", default=TOP_SYNTH_DB, help="synthesized top (.odb or .def)")
    parser.add_argument("--lane-synth", default=LANE_SYNTH_DB, help="synthesized lane (.odb or .def)")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for .def input")
    parser.add_argument("--pending", default="signoff/pending", help="file of pending rows")
    parser.add_argument("--no-pending", action="store_true", help="ignore the pending rows")
    args = parser.parse_args()
    pending = {} if args.no_pending else pending_rows(args.pending)

    try:
        lane = kit_cells.summarize(args.lane, args.lef)
        top = kit_cells.summarize(args.top, args.lef)
        lane_synth = kit_cells.summarize(args.lane_synth, args.lef)
        top_synth = kit_cells.summarize(args.top_synth, args.lef)
    except (OSError, RuntimeError) as error:
        print(f"check_outline: FAIL: {error}")
        return 1
    print(f"check_outline: top {top['block']} from {args.top}, synthesized {args.top_synth}")
    print(f"check_outline: lane {lane['block']} from {args.lane}, synthesized {args.lane_synth}")

    failed = False
    for name, summary in (("synthesized top", top_synth), ("synthesized lane", lane_synth)):
        expected = top if name.endswith("top") else lane
        if summary["block"] != expected["block"]:
            print(f"check_outline: FAIL: {name} is {summary['block']}, not {expected['block']}")
            failed = True

    # ------------------------------------------------------------ aspect
    x0, y0, x1, y1 = top["core"]
    width = x1 - x0
    height = y1 - y0
    if width <= 0 or height <= 0:
        print(f"check_outline: FAIL: top core is empty ({width:.3f} by {height:.3f} um)")
        return 1
    aspect = width / height
    ok = abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE
    failed |= not ok
    print(f"check_outline: {'PASS' if ok else 'FAIL'}: aspect ratio {aspect:.4f} "
          f"(core {width:.3f} by {height:.3f} um, target {ASPECT} within {ASPECT_TOLERANCE:.0%})")

    # ------------------------------------------------------------ contents
    for view, top_view, lane_view in (("at synthesis", top_synth, lane_synth),
                                      ("as placed", top, lane)):
        _, _, _, _, top_macro_count, lanes, _ = areas(top_view, lane["block"])
        _, _, _, _, lane_macro_count, _, _ = areas(lane_view)

        ok = lanes == LANES
        failed |= not ok
        print(f"check_outline: {'PASS' if ok else 'FAIL'}: {lanes} instances of {lane['block']} "
              f"in the top {view} (expected {LANES})")

        macro_count = top_macro_count + lanes * lane_macro_count
        ok = macro_count == MACROS
        failed |= not ok
        print(f"check_outline: {'PASS' if ok else 'FAIL'}: {macro_count} macros {view} "
              f"({top_macro_count} in the top, {lane_macro_count} in each lane; expected {MACROS})")

    # ------------------------------------------------------------ utilization
    # The target holds at the first synthesis, so the synthesized netlists
    # are judged. Scan swap, taps and timing repair grow the placed levels,
    # whose figure is printed for comparison only.
    core_area = width * height
    judged, judged_parts, unknown = utilization(top_synth, lane_synth, core_area)
    placed, placed_parts, placed_unknown = utilization(top, lane, core_area)
    for name, names in (("synthesized netlists", unknown), ("floorplan or placed lane", placed_unknown)):
        if names:
            print(f"check_outline: FAIL: {name} hold instances of no known class: {', '.join(names)}")
            failed = True

    ok = abs(judged - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    verdict = "PASS" if ok else "FAIL"
    reason = ""
    if PENDING_KEY in pending:
        verdict = "FAIL" if ok else "PENDING"
        reason = (f" ({PENDING_KEY}: {pending[PENDING_KEY]})" if not ok
                  else f" (pending row {PENDING_KEY} covers nothing that fails)")
    failed |= verdict == "FAIL"
    print(f"check_outline: {verdict}: starting utilization {judged:.2f}% "
          f"of the synthesized netlists (target {UTILIZATION_PCT:.0f}% within "
          f"{UTILIZATION_TOLERANCE_PCT:.0f} point){reason}")
    print(f"check_outline: INFO: utilization {placed:.2f}% with the floorplanned top and placed lane, "
          f"not judged")
    print(f"check_outline:   {'':12} {'synthesized':>14} {'placed':>14}  {'instances':>17}  {'taps placed':>11}")
    for (name, area, count, _), (_, placed_area, placed_count, taps) in zip(judged_parts, placed_parts):
        counts = f"{count:8d} {placed_count:8d}  {taps:7.1f} um2" if count is not None else ""
        print(f"check_outline:   {name:12} {area:10.1f} um2 {placed_area:10.1f} um2  {counts}")
    print(f"check_outline:   {'top core':12} {core_area:10.1f} um2, lane figures count {LANES} times")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
