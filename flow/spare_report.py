#!/usr/bin/env python3
# ==============================================================================
# spare_report.py         Slack before and after the spare stage
# ==============================================================================
"""Usage: spare_report.py --before F... --after F... --limit PS --report OUT

Each file holds lines "figure value" from flow/spare_timing.tcl. The table
of worst and total slack before and after goes to OUT, and the exit status
is 1 when a worst slack moved by more than the limit or a figure is missing.
"""

import argparse
import sys


def read_figures(paths):
    figures = {}
    for path in paths:
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) != 2:
                    raise ValueError(f"{path}: unreadable line {line.strip()}")
                figures[words[0]] = float(words[1])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True)
    parser.add_argument("--after", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        before = read_figures(args.before)
        after = read_figures(args.after)
    except (OSError, ValueError) as failure:
        print(f"spare_report: FAIL {failure}")
        return 1

    misses = []
    lines = [
        "Slack at SS and FF before and after the spare stage, from flow/spare_timing.tcl",
        "",
        f"{'figure':24s} {'before':>12s} {'after':>12s} {'change':>10s}",
    ]
    for name in ["slow_setup_wns_ps", "slow_hold_wns_ps", "fast_setup_wns_ps", "fast_hold_wns_ps",
                 "slow_setup_tns_ps", "slow_hold_tns_ps", "fast_setup_tns_ps", "fast_hold_tns_ps"]:
        if name not in before or name not in after:
            misses.append(f"{name} is missing")
            continue
        change = after[name] - before[name]
        lines.append(f"{name:24s} {before[name]:12.3f} {after[name]:12.3f} {change:10.3f}")
        if "_wns_" in name and abs(change) > args.limit:
            misses.append(f"{name} moved by {change:.3f} ps")
    with open(args.report, "w") as sink:
        sink.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        print("spare_report: FAIL " + "; ".join(misses))
        return 1
    print(f"spare_report: PASS every worst slack within {args.limit} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
