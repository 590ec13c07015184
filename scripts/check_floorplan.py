#!/usr/bin/env python3
"""Hold a placed database and the flow's settings to the floorplan and scan targets.

Run under OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py -- ARGS
"""

import argparse
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from scan import ASYNC_FLOP, PASS_CELL, driver_inst  # noqa: E402

PIN_RULES = {
    "lisp_pipe": [
        (r"^(desc_|scan_in)", "west", "M4"),
        (r"^(hdr_|scan_out)", "east", "M4"),
        (r".", "north", "M5"),
    ],
    "lisp_engine": [
        (r"^desc_", "west", None),
        (r"^hdr_", "east", None),
        (r"^pt_out", "south", None),
        (r"^scan_in\[(\d+)\]$", "scan_in", None),
        (r"^scan_out\[(\d+)\]$", "scan_out", None),
        (r".", "north", None),
    ],
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PIN_SIDE_EAST = {"MY", "R180"}
FLIPPED = {"MX", "R180"}


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = []
        self.skips = []

    def check(self, condition, label, detail=""):
        (self.passes if condition else self.failures).append(f"{label}{': ' + detail if detail else ''}")

    def skip(self, label, reason):
        self.skips.append(f"{label}: {reason}")


def edge_of(block, bpin):
    die = block.getDieArea()
    box = bpin.getBBox()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_pins(block, design, checker, scan_top_first):
    wrong = []
    layers = set()
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        bpins = list(bterm.getBPins())
        if not bpins:
            wrong.append(f"{name} has no pin")
            continue
        for pattern, side, layer in PIN_RULES[design]:
            match = re.match(pattern, name)
            if not match:
                continue
            if side in ("scan_in", "scan_out"):
                bit = int(match.group(1))
                if bit < scan_top_first:
                    side = "west" if side == "scan_in" else "east"
                else:
                    side = "north" if side == "scan_in" else "south"
            for bpin in bpins:
                count += 1
                actual = edge_of(block, bpin)
                pin_layers = {box.getTechLayer().getName() for box in bpin.getBoxes()}
                layers |= pin_layers
                if actual != side:
                    wrong.append(f"{name} on the {actual} edge, wanted {side}")
                if layer and pin_layers != {layer}:
                    wrong.append(f"{name} on {sorted(pin_layers)}, wanted {layer}")
            break
    checker.check(count > 0 and not wrong, "pin sides and layers",
                  f"{count} pins" if not wrong else f"{len(wrong)} wrong, first {wrong[:3]}")
    return layers


def check_utilization(block, checker, target, tolerance):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(("FILLER", "DECAP")):
            continue
        box = inst.getBBox()
        area += box.getDX() * box.getDY()
    core_area = core.dx() * core.dy()
    utilization = 100.0 * area / core_area
    checker.check(abs(utilization - target) <= tolerance, "utilization",
                  f"{utilization:.1f}% of the core (cells, taps and macros), target {target:g}% +/- {tolerance:g}")
    return utilization


def check_keepouts(block, checker):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    hard = [item.getBBox() for item in block.getBlockages() if not item.isSoft()]
    missing = []
    for inst in macros:
        box = inst.getBBox()
        east = inst.getOrient() in PIN_SIDE_EAST
        edge = box.xMax() if east else box.xMin()
        covered = any(
            (blk.xMin() == edge if east else blk.xMax() == edge)
            and blk.yMin() <= box.yMin() and blk.yMax() >= box.yMax()
            for blk in hard
        )
        if not covered:
            missing.append(inst.getName())
    checker.check(macros and not missing, "pin-edge keep-outs",
                  f"{len(macros)} macros" if not missing else f"missing at {missing[:3]}")
    soft = [item for item in block.getBlockages() if item.isSoft()]
    checker.check(len(soft) > 0, "soft blockages", f"{len(soft)} present")


def check_orientations(block, checker, channel_max):
    channel_max = channel_max * block.getDbUnitsPerMicron()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")]
    problems = []
    for inst in srams:
        box = inst.getBBox()
        east = inst.getOrient() in PIN_SIDE_EAST
        facing = []
        for other in srams:
            if other is inst:
                continue
            obox = other.getBBox()
            overlap = min(box.yMax(), obox.yMax()) - max(box.yMin(), obox.yMin())
            if overlap <= 0:
                continue
            if east and other.getOrient() not in PIN_SIDE_EAST and 0 < obox.xMin() - box.xMax() <= channel_max:
                facing.append(other)
            if not east and other.getOrient() in PIN_SIDE_EAST and 0 < box.xMin() - obox.xMax() <= channel_max:
                facing.append(other)
        trie_master = inst.getMaster().getName() == "fakeram7_64x256"
        if not facing and trie_master:
            problems.append(f"{inst.getName()} ({inst.getOrient()}) faces no SRAM across a channel")
            continue
        core = block.getCoreArea()
        room = (core.xMax() - box.xMax()) if east else (box.xMin() - core.xMin())
        if room < block.getDbUnitsPerMicron() * 5:
            problems.append(f"{inst.getName()} ({inst.getOrient()}) has its pins against the core edge")
        trie = [other for other in facing if other.getMaster().getName() == inst.getMaster().getName()]
        for other in trie:
            if (inst.getOrient() in FLIPPED) == (other.getOrient() in FLIPPED):
                problems.append(f"{inst.getName()} and {other.getName()} face each other with the same vertical flip")
    checker.check(srams and not problems, "SRAM orientations",
                  f"{len(srams)} SRAMs face their channels" if not problems else "; ".join(problems[:3]))


def check_stack(block, checker, channel_max, north_height, south_height):
    die = block.getDieArea()
    blocks = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: -inst.getBBox().yMin())
    if not blocks:
        checker.check(False, "partition stack", "no partition found")
        return
    dbu = block.getDbUnitsPerMicron()
    gaps = [(upper.getBBox().yMin() - lower.getBBox().yMax()) / dbu for upper, lower in zip(blocks, blocks[1:])]
    checker.check(all(0 < gap <= channel_max for gap in gaps), "channel widths",
                  f"{len(gaps)} channels, {min(gaps, default=0):.2f} to {max(gaps, default=0):.2f} um, limit {channel_max:g}")
    north = (die.yMax() - blocks[0].getBBox().yMax()) / dbu
    south = (blocks[-1].getBBox().yMin() - die.yMin()) / dbu
    checker.check(abs(north - north_height) <= 3 and abs(south - south_height) <= 3, "top regions",
                  f"north {north:.1f} um, south {south:.1f} um")


def fed_through_buffers(inst, sources, depth=8):
    """True if the flop's D comes from one of the sources through inverters and buffers only.

    Hold repair can put buffers between a synchroniser's stages, so the chain may be longer than the one cell that
    the scan swap allows.
    """
    driver = driver_inst(inst.findITerm("D").getNet())
    for _ in range(depth):
        if driver is None:
            return False
        if driver.getName() in sources:
            return True
        if not PASS_CELL.match(driver.getMaster().getName()):
            return False
        driver = driver_inst(driver.findITerm("A").getNet())
    return False


def check_scan(block, checker, exclude):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    first = {inst.getName() for inst in flops if exclude and re.search(exclude, inst.getName())}
    second = {inst.getName() for inst in flops if inst.getName() not in first and fed_through_buffers(inst, first)}
    asynchronous = [inst for inst in flops if ASYNC_FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops
             if inst.getName() not in first | second and not ASYNC_FLOP.match(inst.getMaster().getName())]
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    checker.check(scan and not plain, "scan flops",
                  f"{len(scan)} scan flops; {len(first | second)} synchroniser and {len(asynchronous)} "
                  f"asynchronous-reset flops kept; {len(plain)} other plain flops")
    stitched = [inst for inst in scan if inst.findITerm("SI").getNet() is not None
                and not inst.findITerm("SI").getNet().getName().startswith("scan_tie_")]
    if not stitched:
        checker.skip("scan chains", "not stitched yet: chain lengths (at most 500 flops) are not checked")


def check_layers(checker, signal_layers, max_layer, pin_layers):
    low, _, high = signal_layers.partition("-")
    ok = high in LAYER_ORDER and LAYER_ORDER.index(high) <= LAYER_ORDER.index(max_layer)
    checker.check(ok, "signal routing layers", f"{signal_layers}, top layer allowed {max_layer}")
    above = sorted(layer for layer in pin_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(max_layer))
    checker.check(not above, "pin layers", f"{sorted(pin_layers)}")


def main():
    argv = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--design", required=True, choices=sorted(PIN_RULES))
    parser.add_argument("--signal-layers", required=True)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--target-util", type=float)
    parser.add_argument("--util-tolerance", type=float, default=2.0)
    parser.add_argument("--channel-max", type=float, required=True)
    parser.add_argument("--north-height", type=float, default=30.0)
    parser.add_argument("--south-height", type=float, default=12.0)
    parser.add_argument("--scan-top-first", type=int, default=10**6)
    parser.add_argument("--scan-exclude", default="")
    parser.add_argument("--pending", help="open items: a failure whose key is listed stays open, not failed")
    args = parser.parse_args(argv)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    if block is None:
        print(f"check_floorplan: FAIL: no block in {args.odb}")
        return 1
    checker = Checker()

    pin_layers = check_pins(block, args.design, checker, args.scan_top_first)
    check_layers(checker, args.signal_layers, args.max_layer, pin_layers)
    if args.design == "lisp_pipe":
        check_utilization(block, checker, args.target_util, args.util_tolerance)
        check_keepouts(block, checker)
        check_orientations(block, checker, args.channel_max)
    else:
        check_stack(block, checker, args.channel_max, args.north_height, args.south_height)
    check_scan(block, checker, args.scan_exclude)

    for line in checker.passes:
        print(f"check_floorplan: pass: {line}")
    for line in checker.skips:
        print(f"check_floorplan: not checked: {line}")
    # keys of the project's own checks carry no colon: check_floorplan_DESIGN_LABEL
    pending = set()
    if args.pending:
        with open(args.pending) as handle:
            pending = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    still_failing = []
    for line in checker.failures:
        key = f"check_floorplan_{args.design}_{line.split(':')[0].replace(' ', '_')}"
        if key in pending:
            print(f"check_floorplan: OPEN ({key} in {args.pending}): {line}")
        else:
            still_failing.append(line)
    for key in sorted(pending):
        if key.startswith(f"check_floorplan_{args.design}_") and not any(
                key == f"check_floorplan_{args.design}_{line.split(':')[0].replace(' ', '_')}" for line in checker.failures):
            print(f"check_floorplan: FAIL: {key} is listed as open in {args.pending} but passes")
            still_failing.append(f"{key} passes")
    checker.failures = still_failing
    for line in checker.failures:
        print(f"check_floorplan: FAIL: {line}")
    if checker.failures:
        print(f"check_floorplan: FAIL: {len(checker.failures)} of {len(checker.failures) + len(checker.passes)} checks")
        return 1
    print(f"check_floorplan: PASS: {len(checker.passes)} checks, {len(checker.skips)} not checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
