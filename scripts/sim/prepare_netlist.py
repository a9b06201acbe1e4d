#!/usr/bin/env python3
"""Simulation copies of a flat netlist and of the kit's cell models."""
import re
import sys

# The flow names some clock delay cells and macro clock buffers like nets of
# the same module, which Icarus and Verilator reject. The copy renames those
# instances only.
# The kit's flops have no delay without SDF, and Icarus can then let a flop
# behind a deeper clock tree sample its neighbour's new value. The copy gives
# every flop UDP a 10 ps output delay.


def netlist_copy(source, target):
    text = open(source).read()
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(2) in wires:
            renamed += 1
            return f"{match.group(1)}{match.group(2)}_cell ("
        return match.group(0)

    text = re.sub(r"^(\s*(?:sg13g2_\w+|RM_\w+)\s+)(\\\S+ |\w+)\s*\(", rename, text, flags=re.M)
    open(target, "w").write(text)
    print(f"netlist copy {target}: {renamed} instances renamed")


def cells_copy(source, target):
    text = open(source).read()
    text, count = re.subn(r"^(\s*ihp_dff\w*)\s*\(", r"\1 #0.01 (", text, flags=re.M)
    if count == 0:
        sys.exit(f"FAIL prepare: no flop UDP found in {source}")
    open(target, "w").write(text)
    print(f"cell copy {target}: {count} flops delayed")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: prepare_netlist.py NETLIST NETLIST_COPY CELLS CELLS_COPY")
    netlist_copy(sys.argv[1], sys.argv[2])
    cells_copy(sys.argv[3], sys.argv[4])
