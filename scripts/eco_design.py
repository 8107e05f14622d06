#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of an ECO level
# ============================================================================
"""Writes the design description of an ECO level from its frozen level's.

The RTL is read from the patched copy, and the bench gains the runs that
hold the rules the ECO fixes.
"""
import json
import sys

ECO_RUNS = [
    "+test=one_line +eviction_count",
    "+test=registers +line_enable_skip",
]


def main():
    source, target, prefix = sys.argv[1:4]
    with open(source) as stream:
        design = json.load(stream)

    def patched(path):
        return prefix + path if path.startswith("rtl/") else path

    design["files"] = [patched(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [patched(path) for path in bench["files"]]
    bench["plusargs"] = bench["plusargs"] + [run for run in ECO_RUNS if run not in bench["plusargs"]]
    with open(target, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
