#!/usr/bin/env python3
"""Build the restricted Liberty views of the ASAP7 kit.

The withdrawn cells are removed from a run-time copy of each Liberty file,
the list of removed cells is written beside them, and kit.tcl names the
restricted files by corner for the flow.
"""

import argparse
import gzip
import multiprocessing
import os
import re
import sys

FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")

KEPT_PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CELL_NAME = re.compile(r"^([A-Za-z0-9]+?)_ASAP7_75t_(R|L|SL|SRAM)$")


def withdrawn_reasons(cell):
    """Return the rules that withdraw a kit cell; an empty list if it stays."""
    match = CELL_NAME.match(cell)
    if not match:
        return []
    base, flavour = match.groups()
    if KEPT_PHYSICAL.match(base):
        return []
    reasons = []
    if re.search(r"xp\d", base):
        reasons.append("drive below x1")
    if re.match(r"^(NAND4|NOR4)", base):
        reasons.append("four-input NAND or NOR")
    group = re.match(r"^(AOI|OAI)(\d+)", base)
    if group and "3" in group.group(2):
        reasons.append("AOI or OAI with a three-input group")
    if flavour == "SL" and SEQUENTIAL.match(base):
        reasons.append("SLVT sequential cell")
    return reasons


def kit_file(lib_dir, group, flavour, corner):
    pattern = re.compile(rf"^asap7sc7p5t_{group}_{flavour}_{corner}_nldm_\d+\.lib(\.gz)?$")
    names = sorted(name for name in os.listdir(lib_dir) if pattern.match(name))
    if group == "SIMPLE":
        # the 250407 fast view covers RVT alone, so every flavour takes the 211120 release
        names = [name for name in names if "_211120" in name]
    if len(names) != 1:
        raise SystemExit(f"restrict_kit: expected one {group} {flavour} {corner} file in {lib_dir}, found {names}")
    return os.path.join(lib_dir, names[0])


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_groups(text):
    """Yield (name, start, end) for each top-level cell group of a library."""
    header = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = header.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        in_string = False
        while depth:
            char = text[index]
            if in_string:
                if char == "\\":
                    index += 1
                elif char == '"':
                    in_string = False
            elif char == '"':
                in_string = True
            elif char == "/" and text.startswith("/*", index):
                index = text.index("*/", index) + 2
                continue
            elif char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        start = text.rfind("\n", 0, match.start()) + 1
        end = index
        if end < len(text) and text[end] == "\n":
            end += 1
        yield match.group(1), start, end
        position = end


def restrict(text):
    kept, removed, pieces, position = [], [], [], 0
    for name, start, end in cell_groups(text):
        reasons = withdrawn_reasons(name)
        if reasons:
            pieces.append(text[position:start])
            position = end
            removed.append((name, ", ".join(reasons)))
        else:
            kept.append(name)
    pieces.append(text[position:])
    return "".join(pieces), kept, removed


def write_restricted(source, out_lib):
    text, kept, removed = restrict(read_text(source))
    target = os.path.join(out_lib, os.path.basename(source).removesuffix(".gz"))
    if kept:
        with open(target, "w") as handle:
            handle.write(text)
    return target, kept, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    lib_dir = os.path.join(args.platform, "lib", "NLDM")
    out_lib = os.path.join(args.out, "lib")
    os.makedirs(out_lib, exist_ok=True)

    jobs = [(corner, flavour, group) for corner in CORNERS for flavour in FLAVOURS for group in GROUPS]
    sources = [kit_file(lib_dir, group, flavour, corner) for corner, flavour, group in jobs]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.starmap(write_restricted, [(source, out_lib) for source in sources])

    removed_all = {}
    kept_total = 0
    libs = {corner: [] for corner in CORNERS}
    for (corner, flavour, group), source, (target, kept, removed) in zip(jobs, sources, results):
        for name, reason in removed:
            removed_all[name] = reason
        if not kept:
            if group == "SEQ" and flavour == "SLVT":
                continue
            raise SystemExit(f"restrict_kit: no cell left in {source}")
        libs[corner].append(os.path.abspath(target))
        kept_total += len(kept)

    with open(os.path.join(args.out, "withdrawn.txt"), "w") as handle:
        for name in sorted(removed_all):
            handle.write(f"{name}\t{removed_all[name]}\n")

    with open(os.path.join(args.out, "kit.tcl"), "w") as handle:
        handle.write(f"set kit_platform {os.path.abspath(args.platform)}\n")
        for corner in CORNERS:
            handle.write(f"set kit_libs({corner}) [list \\\n")
            for path in libs[corner]:
                handle.write(f"  {path} \\\n")
            handle.write("]\n")

    counts = {}
    for reason in removed_all.values():
        counts[reason] = counts.get(reason, 0) + 1
    print(f"restrict_kit: {len(removed_all)} cells withdrawn, {kept_total} cell views kept in {sum(len(paths) for paths in libs.values())} files")
    for reason, count in sorted(counts.items()):
        print(f"  {count:4d}  {reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
