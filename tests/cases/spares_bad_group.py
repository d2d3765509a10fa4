#!/usr/bin/env python3
# ============================================================================
# spares_bad_group.py : placed DEF with one spare group removed
# ============================================================================
"""Usage: spares_bad_group.py GOOD.def BAD.def

Group 5 goes with its cells, its tie nets and every connection of its pins.
The section counts are kept right, so that only the group is missing.
"""

import re
import sys

GROUP = re.compile(r"spare_g0*5_\w+")
CONNECTION = re.compile(r" \( spare_g0*5_\w+ \S+ \)")


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")
    kept = []
    section = None
    dropping = False
    removed = {"COMPONENTS": 0, "NETS": 0}
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        if dropping:
            dropping = not line.rstrip().endswith(";")
            continue
        if section in removed and len(words) > 1 and words[0] == "-" and GROUP.fullmatch(words[1]):
            removed[section] += 1
            dropping = not line.rstrip().endswith(";")
            continue
        if section == "NETS":
            line = CONNECTION.sub("", line)
        kept.append(line)
    if removed["COMPONENTS"] == 0:
        sys.exit(f"{source} holds no cell of spare group 5")
    for index, line in enumerate(kept):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
            kept[index] = f"{words[0]} {int(words[1]) - removed[words[0]]} ;"
    with open(target, "w") as out:
        out.write("\n".join(kept))
    print(f"removed {removed['COMPONENTS']} cells and {removed['NETS']} nets of spare group 5")


if __name__ == "__main__":
    main()
