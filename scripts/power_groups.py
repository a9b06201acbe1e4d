# Power by group from sign-off's power step: instances.tsv, clocks.log and power.log in its folder
import argparse
import math
import os
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_\d+|sg13g2_antennanp")
GROUPS = ["clock network", "registers", "macros", "combinational logic", "fill, decap and antenna diodes"]

# Rows carry the timer's single-precision sums
RELATIVE = 1e-6
ABSOLUTE = 1e-15


class Failure(Exception):
    pass


def lines_of(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    with open(path) as handle:
        return handle.read().splitlines()


def finished(path, lines):
    if not lines or lines[-1] != "SCRIPT FINISHED":
        raise Failure(f"{path}: no SCRIPT FINISHED at the end")


def read_instances(path):
    lines = lines_of(path)
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path}:1: unknown header '{lines[0] if lines else ''}'")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
        name, cell = fields[:2]
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed number in '{line}'")
        if not name or not cell or not all(math.isfinite(value) for value in values):
            raise Failure(f"{path}:{number}: unparsed row '{line}'")
        if abs(sum(values[:3]) - values[3]) > RELATIVE * abs(values[3]) + ABSOLUTE:
            raise Failure(f"{path}:{number}: total_w {values[3]:.6e} is not the sum of its parts")
        if name in instances:
            raise Failure(f"{path}:{number}: {name} listed twice")
        instances[name] = (cell, values)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_clocks(path, instances):
    lines = lines_of(path)
    finished(path, lines)
    members = {"clock": set(), "sequential": set()}
    clocks = []
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split(" ", 2)
        if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in members:
            if fields[2] not in instances:
                raise Failure(f"{path}:{number}: {fields[1]} instance {fields[2]} not in instances.tsv")
            members[fields[1]].add(fields[2])
            continue
        match = re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line)
        try:
            period = float(match.group(2)) if match else 0.0
        except ValueError:
            period = 0.0
        if period <= 0.0:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        clocks.append((match.group(1), period, int(match.group(3))))
    if not members["clock"] or not members["sequential"] or not clocks:
        raise Failure(f"{path}: no clock group, sequential group or clock")
    return members, clocks


def group_of(name, cell, members):
    if cell == MACRO:
        return "macros"
    # A register that drives a clock (a divider) goes with the clock network.
    if name in members["clock"]:
        return "clock network"
    if name in members["sequential"]:
        return "registers"
    if PHYSICAL.fullmatch(cell):
        return "fill, decap and antenna diodes"
    return "combinational logic"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule]
    for index, row in enumerate(rows):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        text.append("  ".join(cells).rstrip())
        if index == 0:
            text.append(rule)
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Power of sign-off's power step by group")
    parser.add_argument("folder", help="sign-off's power folder (build/signoff/yasso_mrc/power)")
    parser.add_argument("--report", help="also write the table to this file")
    arguments = parser.parse_args()

    try:
        power_log = os.path.join(arguments.folder, "power.log")
        finished(power_log, lines_of(power_log))
        instances = read_instances(os.path.join(arguments.folder, "instances.tsv"))
        members, clocks = read_clocks(os.path.join(arguments.folder, "clocks.log"), instances)

        # Sums in W
        sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
        column_total = 0.0
        for name, (cell, values) in instances.items():
            group = sums[group_of(name, cell, members)]
            group[0] += 1
            for index, value in enumerate(values, 1):
                group[index] += value
            column_total += values[3]
        total = [sum(group[index] for group in sums.values()) for index in range(5)]
        if total[0] != len(instances) or abs(total[4] - column_total) > RELATIVE * abs(column_total):
            raise Failure(f"groups hold {total[4]:.6e} W, total_w sums to {column_total:.6e} W")
        if abs(sum(total[1:4]) - total[4]) > RELATIVE * abs(total[4]):
            raise Failure(f"total {total[4]:.6e} W is not the sum of internal, switching and leakage")
        if total[4] <= 0.0:
            raise Failure(f"total power {total[4]:.6e} W")
    except Failure as failure:
        print(f"FAIL power_groups: {failure}")
        return 1

    # Switching power is booked to the driving instance, so the clock network
    # carries the clock wires and the register and macro clock pins.
    rows = [["Group", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"]]
    for group, values in list(sums.items()) + [("total", total)]:
        rows.append([group, f"{values[0]:,}"] + [f"{round(value * 1e3, 3) + 0.0:.3f}" for value in values[1:]]
                    + [f"{100.0 * values[4] / total[4]:.1f}%"])
    clock_text = ", ".join(f"{name} {period * 1e9:.1f} ns ({count} sequential cells)" for name, period, count in clocks)
    text = (f"Power by group from {os.path.abspath(arguments.folder)}\n"
            f"\nClocks: {clock_text}\n\n{table(rows)}\n")
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    print(f"PASS power_groups: {total[0]:,} instances, {total[4] * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
