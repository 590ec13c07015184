#!/usr/bin/env python3
"""Fail on any instance of a withdrawn cell in a gate-level Verilog netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from restrict_kit import withdrawn_reasons  # noqa: E402

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\((.*)\)$", re.S)


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"`[^\n]*", " ", text)
    # endmodule has no semicolon of its own
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    for piece in text.split(";"):
        piece = " ".join(piece.split())
        if piece:
            yield piece


def instances(path):
    """Return [(module, master, instance)] and the list of unparsed statements."""
    with open(path) as handle:
        text = handle.read()
    found, unparsed, module = [], [], None
    for statement in statements(text):
        keyword = statement.split()[0]
        if keyword == "module":
            module = statement.split()[1].split("(")[0]
            continue
        if keyword == "endmodule":
            module = None
            continue
        if keyword in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match or module is None:
            unparsed.append(statement[:120])
            continue
        found.append((module, match.group(1), match.group(2)))
    return found, unparsed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--list", help="withdrawn.txt written by restrict_kit.py")
    args = parser.parse_args()

    listed = set()
    if args.list:
        with open(args.list) as handle:
            listed = {line.split("\t")[0] for line in handle if line.strip()}
        if not listed:
            print(f"check_withdrawn: FAIL: {args.list} lists no cell")
            return 1

    status = 0
    for path in args.netlist:
        found, unparsed = instances(path)
        for statement in unparsed:
            print(f"check_withdrawn: FAIL: {path}: unparsed statement: {statement}")
            status = 1
        if not found:
            print(f"check_withdrawn: FAIL: {path}: no instance found")
            status = 1
            continue
        bad = []
        for module, master, instance in found:
            reasons = withdrawn_reasons(master)
            if master in listed and not reasons:
                reasons = ["listed as withdrawn"]
            if reasons:
                bad.append((module, master, instance, ", ".join(reasons)))
        for module, master, instance, reason in bad:
            print(f"check_withdrawn: {path}: {module}/{instance} is {master} ({reason})")
        if bad:
            print(f"check_withdrawn: FAIL: {path}: {len(bad)} withdrawn instances of {len(found)}")
            status = 1
        else:
            print(f"check_withdrawn: PASS: {path}: {len(found)} instances, none withdrawn")
    return status


if __name__ == "__main__":
    sys.exit(main())
