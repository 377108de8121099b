#!/usr/bin/env python3
# ==============================================================================
# icg_liberty.py          Run-time copies of the kit's sequential Liberty
# ==============================================================================
"""Writes copies of the kit's sequential Liberty files (*_SEQ_*) in which the
clock gates' CLK to GCLK timing arcs (pin GCLK) have no 'when' condition, and prints the
corner's whole Liberty list with those copies in place of the originals.

The kit gives each ICG cell's CLK to GCLK arc the condition
'(ENA) + (!ENA * SE)'. With SE held at 1 by case analysis, as in scan shift
mode, OpenSTA then passes no clock edge through the gate, and the registers
behind it drop out of the clock's registers: timed as unclocked, and left out
of the mean clock arrival that the port budgets count from. Sign-off times
them. Only the condition on the timing arcs is removed; the gate's function,
tables and power groups are unchanged. The copies go to a folder of the
build, never into the repository.

    icg_liberty.py --out-dir DIR --list LIST LIBERTY...

It stops if a sequential file has no such condition to remove.
"""

import argparse
import gzip
import os
import re
import sys
import tempfile
from pathlib import Path

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def fix(text):
    """The text without the condition in the timing groups of pin GCLK, and the count removed."""
    out = []
    stack = []
    removed = 0
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        if stripped == CONDITION and stack[-2:] == ["pin(GCLK)", "timing()"]:
            removed += 1
            continue
        for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\{|\}", line):
            token = match.group(0)
            if token == "}":
                if stack:
                    stack.pop()
            elif token == "{":
                stack.append("")
            else:
                stack.append(f"{match.group(1)}({match.group(2).strip()})")
        out.append(line)
    return "".join(out), removed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    listed = []
    for lib in args.libs:
        name = Path(lib).name
        if "_SEQ_" not in name:
            listed.append(lib)
            continue
        opener = gzip.open if name.endswith(".gz") else open
        with opener(lib, "rt") as handle:
            text, removed = fix(handle.read())
        if removed == 0:
            sys.exit(f"icg_liberty: {name}: no clock-gate arc condition to remove")
        target = out_dir / name.removesuffix(".gz")
        # Written under a temporary name and renamed, so that sessions that
        # write the same copy side by side never read half a file
        handle, temporary = tempfile.mkstemp(dir=out_dir, prefix=".icg_")
        with os.fdopen(handle, "w") as stream:
            stream.write(text)
        os.replace(temporary, target)
        print(f"icg_liberty: {name}: {removed} clock-gate arc conditions removed, copy in {target}")
        listed.append(str(target))
    Path(args.list).write_text("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
