#!/usr/bin/env python3
# ============================================================================
# check_outline.py : top core aspect ratio and starting utilization
# ============================================================================

import argparse
import sys

import kit_cells

TOP_DB = "build/bwca/results/asap7/bwca/base/2_floorplan.odb"
LANE_DB = "build/bwca_lane/results/asap7/bwca_lane/base/3_place.odb"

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


def main():
    parser = argparse.ArgumentParser(description="top core aspect ratio and starting utilization")
    parser.add_argument("--top", default=TOP_DB, help="top database (.odb or .def)")
    parser.add_argument("--lane", default=LANE_DB, help="lane database (.odb or .def)")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for .def input")
    args = parser.parse_args()

    try:
        lane = kit_cells.summarize(args.lane, args.lef)
        top = kit_cells.summarize(args.top, args.lef)
    except (OSError, RuntimeError) as error:
        print(f"check_outline: FAIL: {error}")
        return 1
    print(f"check_outline: top {top['block']} from {args.top}")
    print(f"check_outline: lane {lane['block']} from {args.lane}")

    failed = False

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
    lane_cells, lane_taps, lane_cell_count, lane_macros, lane_macro_count, _, lane_unknown = areas(lane)
    top_cells, top_taps, top_cell_count, top_macros, top_macro_count, lanes, top_unknown = \
        areas(top, lane["block"])
    for level, unknown in (("lane", lane_unknown), ("top", top_unknown)):
        if unknown:
            print(f"check_outline: FAIL: {level} has instances of no known class: {', '.join(unknown)}")
            failed = True

    ok = lanes == LANES
    failed |= not ok
    print(f"check_outline: {'PASS' if ok else 'FAIL'}: {lanes} instances of {lane['block']} "
          f"(expected {LANES})")

    macro_count = top_macro_count + lanes * lane_macro_count
    ok = macro_count == MACROS
    failed |= not ok
    print(f"check_outline: {'PASS' if ok else 'FAIL'}: {macro_count} macros "
          f"({top_macro_count} in the top, {lane_macro_count} in each lane; expected {MACROS})")

    # ------------------------------------------------------------ utilization
    core_area = width * height
    used = top_cells + top_macros + lanes * (lane_cells + lane_macros)
    utilization = 100.0 * used / core_area
    ok = abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    failed |= not ok
    print(f"check_outline: {'PASS' if ok else 'FAIL'}: starting utilization {utilization:.2f}% "
          f"(target {UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE_PCT:.0f} point)")
    print(f"check_outline:   top cells      {top_cells:10.1f} um2  {top_cell_count:7d} instances, "
          f"taps {top_taps:.1f} um2")
    print(f"check_outline:   lane cells     {lane_cells:10.1f} um2  {lane_cell_count:7d} instances, "
          f"taps {lane_taps:.1f} um2, times {lanes}")
    print(f"check_outline:   top macros     {top_macros:10.1f} um2")
    print(f"check_outline:   lane macros    {lane_macros:10.1f} um2  times {lanes}")
    print(f"check_outline:   top core       {core_area:10.1f} um2")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
