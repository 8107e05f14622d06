#!/usr/bin/env python3
# ============================================================================
# budget_views.py
# Partition views frozen as the top layout's budget
# ============================================================================
import argparse
import os
import re
import sys

VIEWS = ["bond_port.lef", "bond_port_slow.lib", "bond_port_typ.lib", "bond_port_fast.lib",
         "bond_port_shift_slow.lib"]
TOOL_NAMES = re.compile(r"gatesyn|laypnr|poppy|eqcheck", re.I)


def fail(text):
    sys.exit("budget_views: " + text)


def note(name, layout):
    text = (f"Budget view of the top's layout: {name} of partition layout {layout}, "
            "written by scripts/budget_views.py. Edit by running it again, not by hand.")
    return f"/* {text} */\n" if name.endswith(".lib") else f"# {text}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the partition's abstract folder")
    parser.add_argument("target")
    parser.add_argument("--layout", required=True, help="partition layout name written in each header")
    args = parser.parse_args()

    os.makedirs(args.target, exist_ok=True)
    for name in VIEWS:
        path = os.path.join(args.source, name)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        lines = open(path).readlines()

        # The writer's own header line names the writer, so it is replaced
        comment = "#" if name.endswith(".lef") else "/*"
        if not lines or not lines[0].startswith(comment):
            fail(f"{path} does not begin with a header comment")
        body = lines[1:]
        for number, line in enumerate(body, 2):
            if TOOL_NAMES.search(line):
                fail(f"{path}:{number} names a tool")

        with open(os.path.join(args.target, name), "w") as stream:
            stream.write(note(name, args.layout))
            stream.writelines(body)
        print(f"budget_views: {name} from {path}")


if __name__ == "__main__":
    main()
