#!/usr/bin/env python3
"""SLVT share of the standard cells of one level, from a gate-level netlist or an OpenDB database."""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_passthrough import NetlistError, STANDARD_CELL, default_lefs, read_verilog  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_")
ODB_MACRO_TYPES = {"BLOCK", "BLOCK_BLACKBOX", "BLOCK_SOFT", "PAD", "RING", "COVER"}
ODB_PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL"}


def lef_blocks(paths):
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
    return blocks


def netlist_masters(paths, top):
    modules = {}
    for path in paths:
        read_verilog(path, modules)
    if top not in modules:
        raise NetlistError(f"top module {top} not found")
    counts = {}

    def visit(name, multiplier, active):
        if name in active:
            raise NetlistError(f"module {name} instantiates itself")
        for master, _, _ in modules[name].cells:
            if master in modules:
                visit(master, multiplier, active | {name})
            else:
                counts[master] = counts.get(master, 0) + multiplier

    visit(top, 1, set())
    return counts, {}


def odb_masters(path):
    """Run this file under openroad -python and read back {master: count} and {master: type}."""
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), "--odb-dump", path]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.startswith("{")]
    if result.returncode != 0 or len(lines) != 1:
        raise NetlistError(f"openroad could not read {path}: {(result.stderr or result.stdout).strip()[-400:]}")
    dump = json.loads(lines[0])
    return dump["counts"], dump["types"]


def odb_dump(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"{path} holds no block", file=sys.stderr)
        return 1
    counts, types = {}, {}
    for instance in chip.getBlock().getInsts():
        master = instance.getMaster()
        name = master.getName()
        counts[name] = counts.get(name, 0) + 1
        types[name] = master.getType()
    print(json.dumps({"counts": counts, "types": types}))
    return 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--odb-dump":
        return odb_dump(sys.argv[2])

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="+", help="gate-level Verilog files of the level, or one .odb")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--max", type=float, default=32.0, help="highest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=[], help="a hardened block or macro that is not in the kit's LEFs")
    args = parser.parse_args()

    try:
        for path in args.design:
            if not os.path.isfile(path):
                raise NetlistError(f"{path}: no such file")
        if args.design[0].endswith(".odb"):
            if len(args.design) != 1:
                raise NetlistError("give one .odb alone")
            counts, types = odb_masters(args.design[0])
        else:
            if not args.top:
                raise NetlistError("--top is needed with a netlist")
            counts, types = netlist_masters(args.design, args.top)
        blocks = lef_blocks(default_lefs()) | set(args.macro)
    except (NetlistError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"check_slvt: FAIL: {error}")
        return 1

    flavours = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    physical = 0
    macros = {}
    unknown = {}
    for master, count in counts.items():
        kind = types.get(master)
        if PHYSICAL.match(master) or kind in ODB_PHYSICAL_TYPES:
            physical += count
        elif kind in ODB_MACRO_TYPES or master in blocks:
            macros[master] = count
        elif STANDARD_CELL.search(master) and kind not in ODB_MACRO_TYPES:
            flavours[STANDARD_CELL.search(master).group(1)] += count
        else:
            unknown[master] = count

    cells = sum(flavours.values())
    share = 100.0 * flavours["SL"] / cells if cells else 0.0
    listed = ", ".join(f"{count} {master}" for master, count in sorted(macros.items())) or "none"
    print(f"check_slvt: {args.design[0]}: {flavours['SL']} SLVT of {cells} standard cells, {share:.2f}% (limit {args.max:g}%)")
    print(f"check_slvt: LVT {flavours['L']}, RVT {flavours['R']}, SRAM-flavour {flavours['SRAM']}; "
          f"excluded: {physical} fill, tap and decap, macros {listed}")
    if unknown:
        for master, count in sorted(unknown.items()):
            print(f"check_slvt: unknown master {master} ({count} instances): neither a kit cell nor a named macro")
        print("check_slvt: FAIL: unknown masters")
        return 1
    if cells == 0:
        print("check_slvt: FAIL: no standard cell found")
        return 1
    if share > args.max:
        print(f"check_slvt: FAIL: SLVT share {share:.2f}% is above {args.max:g}%")
        return 1
    print("check_slvt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
