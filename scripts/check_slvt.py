#!/usr/bin/env python3
# ============================================================================
# check_slvt.py : SLVT share of the standard cells of a level
# ============================================================================

import argparse
import sys

import kit_cells
import verilog_netlist

LIMIT_PCT = 35.0


def count_netlist(path, top):
    modules = verilog_netlist.read(path)
    module = verilog_netlist.top_module(modules, top)
    return module.name, [(master, None, count)
                         for master, count in verilog_netlist.leaf_masters(modules, module).items()]


def count_database(path):
    summary = kit_cells.summarize(path)
    return summary["block"], [(entry["name"], entry["type"], entry["count"])
                              for entry in summary["masters"]]


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells")
    parser.add_argument("designs", nargs="+", help="Verilog netlist (.v) or database (.odb, .def)")
    parser.add_argument("--top", help="top module of a netlist with several")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    args = parser.parse_args()

    failed = False
    for path in args.designs:
        try:
            if path.endswith(".v"):
                name, masters = count_netlist(path, args.top)
            else:
                name, masters = count_database(path)
        except (OSError, RuntimeError, verilog_netlist.NetlistError) as error:
            print(f"check_slvt: FAIL: {error}")
            failed = True
            continue

        cells = sum(count for master, kind, count in masters if kit_cells.is_logic(master, kind))
        slvt = sum(count for master, kind, count in masters
                   if kit_cells.is_logic(master, kind) and kit_cells.SLVT_CELL.search(master))
        physical = sum(count for master, kind, count in masters
                       if kit_cells.is_standard(master) and not kit_cells.is_logic(master, kind))
        others = sorted({master for master, kind, count in masters if not kit_cells.is_standard(master)})

        if cells == 0:
            print(f"check_slvt: FAIL: {path} holds no standard cell")
            failed = True
            continue
        share = 100.0 * slvt / cells
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"check_slvt: {verdict}: {name} ({path}) has {slvt} SLVT of {cells} cells, "
              f"{share:.2f}% (limit {args.limit:.0f}%)")
        print(f"check_slvt:   not counted: {physical} physical-only cells; "
              f"other masters: {', '.join(others) if others else 'none'}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
