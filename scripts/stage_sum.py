#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_sum.py   Input checksums of one flow stage
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys

VARIABLE = re.compile(r"^[A-Z][A-Z0-9_]*=")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# One line an input: "NAME=value" for a variable, "sha256  path" for a file
def entry_key(line):
    if VARIABLE.match(line):
        return line.partition("=")[0]
    return line.partition("  ")[2]


def read_entries(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        lines = handle.read().splitlines()
    return {entry_key(line): line for line in lines}


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite a stage's sum file when the checksums of its inputs change.")
    parser.add_argument("--dry-run", action="store_true",
                        help="make -n: inputs named in --built may not exist yet")
    parser.add_argument("--built", default="",
                        help="inputs that make builds ahead of the sum, separated by spaces")
    parser.add_argument("sum_file")
    parser.add_argument("inputs", nargs="+")
    args = parser.parse_args()

    stage = os.path.splitext(os.path.basename(args.sum_file))[0]
    built = set(args.built.split())
    old = read_entries(args.sum_file)

    # Checksums in the order given
    lines = []
    unbuilt = []
    for item in args.inputs:
        if VARIABLE.match(item):
            lines.append(item)
            continue
        if not os.path.isfile(item):
            if args.dry_run and item in built:
                unbuilt.append(item)
                if old is not None and item in old:
                    lines.append(old[item])
                continue
            sys.exit(f"stage_sum.py: {stage}: input {item} does not exist")
        lines.append(f"{file_digest(item)}  {item}")

    # A dry run cannot see a checkpoint that is still to be built
    if unbuilt:
        print(f"{stage}: {', '.join(unbuilt)} not built yet, so this dry run cannot tell whether {stage} runs")

    new = {entry_key(line): line for line in lines}
    if old == new:
        return

    # Changed inputs, then the new sum, which leaves it newer than the checkpoint
    if old is None:
        print(f"{stage}: no earlier sum, {len(lines)} inputs")
    else:
        changed = [key for key in new if old.get(key) != new[key]]
        changed += [key for key in old if key not in new]
        shown = ", ".join(changed[:6]) + (f" and {len(changed) - 6} more" if len(changed) > 6 else "")
        print(f"{stage}: inputs changed: {shown}")

    os.makedirs(os.path.dirname(args.sum_file) or ".", exist_ok=True)
    partial = args.sum_file + ".new"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, args.sum_file)


if __name__ == "__main__":
    main()
