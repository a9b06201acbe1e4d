#!/usr/bin/env python3
"""Copy of signoff's ir files with the busiest VDD segment on TopMetal1 at ten times its current."""
import os
import shutil
import sys

source, target = os.path.join(sys.argv[1], "ir"), os.path.join(sys.argv[2], "ir")
os.makedirs(target, exist_ok=True)
for name in ("VDD.voltage.csv", "VSS.current.csv", "VSS.voltage.csv"):
    shutil.copyfile(os.path.join(source, name), os.path.join(target, name))

with open(os.path.join(source, "VDD.current.csv")) as handle:
    lines = handle.readlines()
rows = [line.rstrip("\n").split(",") for line in lines]
strap = [i for i in range(1, len(rows)) if rows[i][0] == rows[i][3] == "TopMetal1"]
busiest = max(strap, key=lambda i: float(rows[i][6]))
rows[busiest][6] = f"{10 * float(rows[busiest][6]):.4e}"
lines[busiest] = ",".join(rows[busiest]) + "\n"
with open(os.path.join(target, "VDD.current.csv"), "w") as handle:
    handle.writelines(lines)
print(f"overloaded_strap: line {busiest + 1} of VDD.current.csv is now {lines[busiest].strip()}")
