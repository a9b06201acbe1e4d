#!/usr/bin/env python3
"""Cells, flops and area by unit from the hierarchical synthesis report."""

import re
import sys
from collections import defaultdict

SECTION = re.compile(r"^=== (.+) ===$")
CELL = re.compile(r"^\s+(\d+)\s+([\d.E+-]+)\s+(sg13g2_\w+|RM_\w+)$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s+(\S+)$")


def read_report(path):
    cells = defaultdict(dict)
    children = defaultdict(list)
    module = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            match = SECTION.match(line)
            if match:
                module = match.group(1).lstrip("\\")
                if " " in module:
                    module = None
                continue
            if module is None:
                continue
            match = CELL.match(line)
            if match:
                count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
                cells[module][name] = (count, area)
                continue
            match = SUBMODULE.match(line)
            if match and match.group(2) not in ("wires", "ports", "submodules"):
                children[module].append(match.group(2).lstrip("\\"))
    return cells, children


def totals(module, cells, children):
    """Logic cells, flops and area without buffers, macros and ties, summed over submodules."""
    logic = flops = 0
    area = 0.0
    for name, (count, cell_area) in cells[module].items():
        if name.startswith("RM_") or re.match(r"sg13g2_(buf|tie)", name):
            continue
        if re.match(r"sg13g2_s?df", name):
            flops += count
        else:
            logic += count
        area += cell_area
    for child in children[module]:
        child_logic, child_flops, child_area = totals(child, cells, children)
        logic += child_logic
        flops += child_flops
        area += child_area
    return logic, flops, area


def main():
    cells, children = read_report(sys.argv[1])
    top = "yasso_mrc"
    if top not in cells:
        sys.exit(f"no module {top} in {sys.argv[1]}")

    # Units by their instance path, banks together
    units = defaultdict(lambda: [0, 0, 0.0])
    for child in children[top]:
        path = child.split("$", 1)[1].split(".", 1)[1] if "$" in child else child
        unit = "g_bank[*].u_bank" if path.startswith("g_bank[") else path
        for index, value in enumerate(totals(child, cells, children)):
            units[unit][index] += value
    top_logic, top_flops, top_area = totals(top, cells, children)
    own = [top_logic, top_flops, top_area]
    for values in units.values():
        own = [own[i] - values[i] for i in range(3)]
    if own[0] or own[1]:
        units["(top level)"] = own

    print(f"{'unit':20} {'logic cells':>11} {'flops':>7} {'area um2':>10}")
    for unit in sorted(units):
        logic, flops, area = units[unit]
        print(f"{unit:20} {logic:11d} {flops:7d} {area:10.0f}")
    print(f"{'total':20} {top_logic:11d} {top_flops:7d} {top_area:10.0f}")


if __name__ == "__main__":
    main()
