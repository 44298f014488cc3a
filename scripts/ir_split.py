#!/usr/bin/env python3
# Static IR split between the levels

import json
import sys

TOP_SHARE = 1.5
PARTITION_SHARE = 0.5
TOTAL = 2.0


def drop(path):
    with open(path) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        raise KeyError(f"{path} has no ir_drop_pct figure (was the ir check run?)")
    return float(figures["ir_drop_pct"])


def main(arguments):
    if len(arguments) != 3:
        print("usage: ir_split.py TOP_REPORT SLICE_REPORT ROOT_REPORT")
        return 2
    top_report, slice_report, root_report = arguments

    # Read each level's worst static drop from its sign-off report
    try:
        top = drop(top_report)
        partitions = {"tlbi_slice": drop(slice_report), "tlbi_root": drop(root_report)}
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    # Hold each share, and the sum along each supply path
    failures = 0
    print(f"tlbi_top: {top:.2f}% against {TOP_SHARE}%: {'PASS' if top <= TOP_SHARE else 'FAIL'}")
    failures += top > TOP_SHARE
    for name, value in partitions.items():
        verdict = value <= PARTITION_SHARE
        print(f"{name}: {value:.2f}% against {PARTITION_SHARE}%: {'PASS' if verdict else 'FAIL'}")
        failures += not verdict
        total = top + value
        verdict = total <= TOTAL
        print(f"tlbi_top with {name}: {total:.2f}% against {TOTAL}%: {'PASS' if verdict else 'FAIL'}")
        failures += not verdict

    print("ir split: " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
