#!/usr/bin/env python3
"""Rewrite a stage's stamp file only when the content of its inputs changes."""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--vars", nargs="*", default=[], help="NAME=VALUE settings that the stage reads")
    args = parser.parse_args()

    digest = hashlib.sha256()
    lines = []
    for path in args.files:
        if not os.path.isfile(path):
            print(f"stamp: {args.stamp}: input {path} is missing", file=sys.stderr)
            return 1
        with open(path, "rb") as handle:
            file_digest = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"file {path} {file_digest}")
    for setting in args.vars:
        lines.append(f"var {setting}")
    for line in lines:
        digest.update(line.encode() + b"\n")
    text = f"{digest.hexdigest()}\n" + "\n".join(lines) + "\n"

    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == text:
                return 0
        print(f"stamp: {args.stamp}: inputs changed")
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(args.stamp + ".tmp", args.stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
