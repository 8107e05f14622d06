#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of an ECO level
# ============================================================================
"""Writes the design description of an ECO level from its frozen level's.

The RTL is read from the patched copy. The bench's one_line and registers
runs also hold the rules that the ECO fixes, since the sign-off allows at
most 12 runs.
"""
import json
import sys

ECO_RUNS = {
    "+test=one_line": "+test=one_line +eviction_count",
    "+test=registers": "+test=registers +line_enable_skip",
}


def main():
    source, target, prefix = sys.argv[1:4]
    with open(source) as stream:
        design = json.load(stream)

    def patched(path):
        return prefix + path if path.startswith("rtl/") else path

    design["files"] = [patched(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [patched(path) for path in bench["files"]]
    missing = [run for run in ECO_RUNS if run not in bench["plusargs"]]
    if missing:
        raise SystemExit("eco_design: no run %s in %s" % (", ".join(missing), source))
    bench["plusargs"] = [ECO_RUNS.get(run, run) for run in bench["plusargs"]]
    with open(target, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
