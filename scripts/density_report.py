# ============================================================================
# density_report.py
# Layer densities and failed rules of one density run
# ============================================================================
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

block = sys.argv[1]
run_dir = sys.argv[2]
deck_log = os.path.join(run_dir, "6_final_%s_density.log" % block)
results = os.path.join(run_dir, "6_final_%s_density.lyrdb" % block)
runner_log = os.path.join(run_dir, "run.log")

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
          "TopMetal1", "TopMetal2", "LBE"]

# Rules that the deck runs on each layer: global, window and slit
RULES = {
    "Activ": ["AFil.g", "AFil.g1", "AFil.g2", "AFil.g3"],
    "GatPoly": ["GFil.g"],
    "TopMetal1": ["TM1.c", "TM1.d", "Slt.i_TM1"],
    "TopMetal2": ["TM2.c", "TM2.d", "Slt.i_TM2"],
    "LBE": ["LBE.i"],
}
for number in range(1, 6):
    RULES["Metal%d" % number] = ["M%d.j" % number, "M%d.k" % number, "M%dFil.h" % number,
                                 "M%dFil.k" % number, "Slt.i_M%d" % number]
WINDOW_RULES = {"AFil.g2": "min", "AFil.g3": "max"}
for number in range(1, 6):
    WINDOW_RULES["M%dFil.h" % number] = "min"
    WINDOW_RULES["M%dFil.k" % number] = "max"


def fail(text):
    sys.exit("%s density: %s" % (block, text))


def read(path):
    if not os.path.isfile(path):
        fail("no %s" % path)
    with open(path, encoding="utf-8", errors="replace") as stream:
        return stream.read()


# ----------------------------------------------------------------------------
# Deck log
# ----------------------------------------------------------------------------
log = read(deck_log)
if "KLayout DRC run for density table completed" not in log:
    fail("the deck did not complete (%s)" % deck_log)

for rules in RULES.values():
    for rule in rules:
        if "Executing rule %s\n" % rule not in log:
            fail("rule %s did not run" % rule)

match = re.search(r"Total Area\s+= ([\d.]+) um\^2", log)
if not match:
    fail("no total area")
chip_area = float(match.group(1))
SOURCES = {
    "Using prBoundary": "prBoundary",
    "Using EdgeSeal.boundary": "EdgeSeal boundary",
    "No prBoundary found": "layout extent",
}
source = re.search("|".join(re.escape(text) for text in SOURCES), log)
if not source:
    fail("no chip area source")

figures = {}
for layer in LAYERS:
    area = re.search(r": %s\s+Area\s+=\s*([\d.]+) " % layer, log)
    density = re.search(r": %s\s+Density %% =\s*([\d.]+)%%\s*(.*)$" % layer, log, re.MULTILINE)
    if not area or not density:
        fail("no area or density for %s" % layer)
    limits = density.group(2)
    low = re.search(r"Min = ([\d.]+)%", limits)
    high = re.search(r"Max = ([\d.]+)%", limits)
    figures[layer] = {
        "area": float(area.group(1)),
        "density": float(density.group(1)),
        "min": float(low.group(1)) if low else None,
        "max": float(high.group(1)) if high else None,
    }

# ----------------------------------------------------------------------------
# Window limits from the rule values that the run used
# ----------------------------------------------------------------------------
runner = read(runner_log)
match = re.search(r"Using DRC JSON file: (\S+)", runner)
if not match:
    fail("no rule values file in %s" % runner_log)
with open(match.group(1)) as stream:
    values = json.load(stream)["drc_rules"]
window_um = values["MFil_h_w"]
if values["AFil_g_w"] != window_um:
    fail("Activ and metal windows differ")
window_limits = {
    "Activ": (100 * values["AFil_g2"], 100 * values["AFil_g3"]),
    "Metal": (100 * values["MFil_h"], 100 * values["MFil_k"]),
}

# ----------------------------------------------------------------------------
# Results database
# ----------------------------------------------------------------------------
try:
    root = ElementTree.parse(results).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail("cannot read %s: %s" % (results, error))
items = root.find("items")
if items is None:
    fail("no items in %s" % results)

known = {rule for rules in RULES.values() for rule in rules}
markers = {}
ratios = {}
for item in items.findall("item"):
    rule = (item.findtext("category") or "").strip("'")
    if rule not in known:
        fail("marker of unknown rule %r" % rule)
    markers[rule] = markers.get(rule, 0) + 1
    for value in item.iter("value"):
        found = re.match(r"text: '?ratio_percent\s*:\s*([\d.]+)", value.text or "")
        if found:
            ratios.setdefault(rule, []).append(float(found.group(1)))

# The runner's own verdict must name the same rules
verdict = re.search(r"Violated rules are : (\{.*\}|set\(\))", runner)
if verdict:
    named = set(re.findall(r"'([^']+)'", verdict.group(1)))
elif "KLayout DRC Check Passed" in runner:
    named = set()
else:
    fail("no verdict in %s" % runner_log)
if named != set(markers):
    fail("runner names %s, results hold %s" % (sorted(named), sorted(markers)))

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def percent(value):
    return "-" if value is None else "%.2f" % value


print("%s: chip area %.2f um2 (%s), windows %g x %g um" % (
    block, chip_area, SOURCES[source.group(0)], window_um, window_um))
print("%-10s %14s %8s %7s %7s  %-6s %-6s %-6s  %s" % (
    "layer", "area (um2)", "density", "min", "max", "global", "window", "slit", "failed rules"))
for layer in LAYERS:
    figure = figures[layer]
    rules = RULES[layer]
    failed = [rule for rule in rules if rule in markers]
    global_rules = [rule for rule in rules if rule not in WINDOW_RULES and not rule.startswith("Slt.")]
    window_rules = [rule for rule in rules if rule in WINDOW_RULES]
    slit_rules = [rule for rule in rules if rule.startswith("Slt.")]

    def state(group):
        if not group:
            return "-"
        return "FAIL" if any(rule in markers for rule in group) else "pass"

    notes = []
    for rule in failed:
        if rule in WINDOW_RULES and rule in ratios:
            notes.append("%s (%d windows, %.2f-%.2f%%)" % (
                rule, markers[rule], min(ratios[rule]), max(ratios[rule])))
        elif rule in WINDOW_RULES or rule.startswith("Slt."):
            notes.append("%s (%d markers)" % (rule, markers[rule]))
        else:
            notes.append(rule)
    print("%-10s %14.2f %7.2f%% %7s %7s  %-6s %-6s %-6s  %s" % (
        layer, figure["area"], figure["density"], percent(figure["min"]), percent(figure["max"]),
        state(global_rules), state(window_rules), state(slit_rules), ", ".join(notes) or "-"))

limits = ", ".join("%s %.0f-%.0f%%" % (name, low, high) for name, (low, high) in window_limits.items())
print("window limits: %s" % limits)
print("%s density: %d rules failed: %s" % (block, len(markers), " ".join(sorted(markers)) or "none"))
