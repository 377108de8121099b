#!/usr/bin/env python3
# ==============================================================================
# check_sdc.py            Standalone SDC against the project's, timed alike
# ==============================================================================
"""Compares the figures of two timer sessions for each mode and corner.

flow/check_sdc.tcl times the block twice on the same netlist and SPEF: once
in openroad with the project's SDC as sign-off reads it (the sign-off
command's procedures resolve the port budgets' reference pins), and once in
a plain OpenSTA session with the standalone SDC of the views. Setup and hold
WNS and TNS and the worst slack of each port group's inputs and outputs must
agree within the tolerance (0.1 ps), a figure that one session has and the
other lacks ("none") is a miss, and so is a missing or unreadable figures
file, a warning while either session read its constraints, or a standalone
SDC that sources a file, defines or calls a procedure, or names a path of
this machine.

Each pair is given as NAME=PROJECT_TSV,PROJECT_LOG,STANDALONE_TSV,STANDALONE_LOG.
The table goes to --report; the last line is 'check_sdc: PASS' or
'check_sdc: FAIL', with a 'check_sdc: miss: ...' line for each miss.
"""

import argparse
import re
import sys
from pathlib import Path

FIGURES = ["setup_wns", "setup_tns", "hold_wns", "hold_tns"] + [
    f"{group}_{side}_{check}"
    for group in ("south", "north", "apb", "scan", "resets")
    for side in ("in", "out")
    for check in ("setup", "hold")
]

# What a standalone file may not hold
FORBIDDEN = [
    (re.compile(r"^\s*source\b", re.M), "sources a file"),
    (re.compile(r"^\s*proc\b", re.M), "defines a procedure"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)"), "calls a sign-off procedure"),
    (re.compile(r"\{\*\}"), "expands a variable"),
    (re.compile(r"(^|[\s{\[\"])/(opt|work|var|home|tmp|usr|root|srv|mnt)/", re.M), "names a path of this machine"),
]


def read_figures(path):
    """{figure: float or None}; raises ValueError on a line it can't parse."""
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            raise ValueError(f"{path} line {number}: unparsed line '{line}'")
        name, value = fields
        if value == "none":
            figures[name] = None
        else:
            try:
                figures[name] = float(value)
            except ValueError:
                raise ValueError(f"{path} line {number}: '{value}' is no number")
    return figures


def constraint_warnings(log):
    """Warning lines between the session's constraint markers; raises if a marker is missing."""
    lines = Path(log).read_text(errors="replace").splitlines()
    try:
        begin = lines.index("check_sdc: constraints begin")
        end = lines.index("check_sdc: constraints end")
    except ValueError:
        raise ValueError(f"{log}: no 'check_sdc: constraints begin/end' markers")
    return [line for line in lines[begin + 1:end] if re.search(r"warning", line, re.I)]


def show(value):
    return "none" if value is None else f"{value:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pair", action="append", required=True, metavar="NAME=P_TSV,P_LOG,S_TSV,S_LOG")
    parser.add_argument("--sdc", action="append", default=[], help="standalone SDC files to scan")
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    misses = []
    rows = []
    for sdc in args.sdc:
        try:
            text = Path(sdc).read_text()
        except OSError as error:
            misses.append(f"{sdc}: {error.strerror}")
            continue
        for pattern, what in FORBIDDEN:
            match = pattern.search(text)
            if match:
                line = text.count("\n", 0, match.start()) + 1
                misses.append(f"{Path(sdc).name} line {line} {what}")

    for pair in args.pair:
        name, _, files = pair.partition("=")
        parts = files.split(",")
        if len(parts) != 4:
            misses.append(f"{pair}: not NAME=P_TSV,P_LOG,S_TSV,S_LOG")
            continue
        project_tsv, project_log, standalone_tsv, standalone_log = parts
        try:
            project = read_figures(project_tsv)
            standalone = read_figures(standalone_tsv)
            warnings = [(project_log, w) for w in constraint_warnings(project_log)]
            warnings += [(standalone_log, w) for w in constraint_warnings(standalone_log)]
        except (OSError, ValueError) as error:
            misses.append(f"{name}: {error}")
            continue
        for log, warning in warnings:
            misses.append(f"{name}: warning while reading constraints ({Path(log).name}): {warning.strip()}")
        for figure in FIGURES:
            if figure not in project or figure not in standalone:
                misses.append(f"{name} {figure}: missing from {'project' if figure not in project else 'standalone'} figures")
                continue
            a, b = project[figure], standalone[figure]
            if a is None or b is None:
                delta = None
                agree = a is None and b is None
            else:
                delta = b - a
                agree = abs(delta) <= args.tolerance
            rows.append((name, figure, show(a), show(b), "-" if delta is None else f"{delta:+.4f}", "yes" if agree else "no"))
            if not agree:
                misses.append(f"{name} {figure}: project {show(a)} ps, standalone {show(b)} ps")
        extra = set(project) ^ set(standalone)
        for figure in sorted(extra - set(FIGURES)):
            misses.append(f"{name} {figure}: in one session's figures only")

    verdict = "FAIL" if misses or not rows else "PASS"
    header = ("mode and corner", "figure", "project SDC (ps)", "standalone SDC (ps)", "difference (ps)", "agrees")
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) if rows else len(header[i]) for i in range(6)]
    rule = "  ".join("=" * w for w in widths)
    lines = [
        "Standalone SDC against the project's SDC (scripts/check_sdc.py)",
        "",
        f"Tolerance {args.tolerance} ps. Verdict: {verdict}.",
        "",
        rule,
        "  ".join(h.ljust(w) for h, w in zip(header, widths)),
        rule,
    ]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    if misses:
        lines += ["", "Misses:", ""] + [f"- {m}" for m in misses]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")

    print(f"check_sdc: {len(rows)} figures compared, table in {args.report}")
    for miss in misses:
        print(f"check_sdc: miss: {miss}")
    if not rows:
        print("check_sdc: miss: no figures compared")
    print(f"check_sdc: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
