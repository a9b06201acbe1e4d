# Clock gate activity of a workload for scripts/clock_estimate.tcl, from sign-off's activity and layout netlist
import argparse
import collections
import re
import sys

GATE = "sg13g2_slgcp_1"
# The gated clock and the two enables, whose activity sets the gate's own power
GATE_PINS = ["GCLK", "GATE", "SCE"]
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CLOCK_PORTS = ["clk_core", "clk_reg"]
# Activity figures carry six significant digits
RELATIVE = 1e-5


class Failure(Exception):
    pass


def plain(name):
    """Netlist or timer name without escapes, as sign-off's power rows give it."""
    return name.strip().lstrip("\\").replace("\\", "")


def activity_key(instance, pin):
    return f"{plain(instance)}/{pin}".replace("/", ".")


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = pattern.fullmatch(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            try:
                values = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed activity '{line.rstrip()}'")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = values
    if not activity:
        raise Failure(f"{path}: no activities")
    return activity


def read_netlist(path):
    """Cells as {instance: (cell, {pin: net})}. Bus connections are left out."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    body = text.split(");", 1)[1] if ");" in text else ""
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\((\\\S+\s|[^(){},\s]+)\s*\)")
    cells = {}
    for match in statement.finditer(body):
        cell, instance, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        cells[plain(instance)] = (cell, {pin: plain(net) for pin, net in connection.findall(pins)})
    if not cells:
        raise Failure(f"{path}: no cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Clock gate activity table from a workload")
    parser.add_argument("activity", help="sign-off's activity.tcl (build/signoff/yasso_mrc/activity)")
    parser.add_argument("netlist", help="sign-off's layout netlist of the same run (build/signoff/yasso_mrc/layout/final.v)")
    parser.add_argument("--run", required=True, help="run that made the workload's activity, named in the table")
    parser.add_argument("--output", required=True, help="table to write (flow/clock_activity.tsv)")
    arguments = parser.parse_args()

    try:
        activity = read_activity(arguments.activity)
        cells = read_netlist(arguments.netlist)

        def of(key):
            if key not in activity:
                raise Failure(f"{arguments.activity}: no activity for {key}")
            return activity[key]

        gates = sorted(name for name, (cell, _) in cells.items() if cell == GATE)
        if not gates:
            raise Failure(f"{arguments.netlist}: no {GATE} cells")
        rows = []
        for gate in gates:
            fields = [gate]
            for pin in GATE_PINS:
                fields += [f"{value:.6g}" for value in of(activity_key(gate, pin))]
            rows.append("\t".join(fields))

        # Loads of every net, to walk each clock from its port
        loads = collections.defaultdict(list)
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                loads[net].append((name, pin))

        # Register clock pins against the nearest clock gate or port. A
        # buffer or delay cell passes its input on, an inverter flips the duty.
        registers = 0
        differ = []
        for port in CLOCK_PORTS:
            pending = [(port, port, of(port), False)]
            seen = set()
            while pending:
                net, root, expected, inverted = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for name, pin in loads[net]:
                    cell, pins = cells[name]
                    if cell == MACRO:
                        continue
                    if cell == GATE:
                        if pin == "CLK" and "GCLK" in pins:
                            pending.append((pins["GCLK"], name, of(activity_key(name, "GCLK")), False))
                        continue
                    if re.fullmatch(r"sg13g2_(buf|dlygate)\w*", cell) and pin == "A":
                        if "X" in pins:
                            pending.append((pins["X"], root, expected, inverted))
                        continue
                    if re.fullmatch(r"sg13g2_inv\w*", cell) and pin == "A":
                        if "Y" in pins:
                            pending.append((pins["Y"], root, expected, not inverted))
                        continue
                    if pin != "CLK":
                        continue
                    registers += 1
                    transitions, duty = of(activity_key(name, pin))
                    want_transitions, want_duty = expected
                    if inverted:
                        want_duty = 1.0 - want_duty
                    if (abs(transitions - want_transitions) > RELATIVE * want_transitions
                            or abs(duty - want_duty) > RELATIVE + 1e-6):
                        differ.append(f"{name} {transitions:.6g} {duty:.6g} against {root} "
                                      f"{want_transitions:.6g} {want_duty:.6g}")
        if not registers:
            raise Failure(f"{arguments.netlist}: no register clock pins below {', '.join(CLOCK_PORTS)}")
    except Failure as failure:
        print(f"FAIL clock_activity: {failure}")
        return 1

    with open(arguments.output, "w") as handle:
        handle.write(f"# Generated by scripts/clock_activity.py from the workload of run {arguments.run} "
                     f"(sign-off's activity.tcl and layout netlist)\n")
        handle.write("\t".join(["gate"] + [f"{pin.lower()}_{kind}" for pin in GATE_PINS
                                            for kind in ("transitions_per_s", "duty")]) + "\n")
        handle.write("\n".join(rows) + "\n")
    enabled = sum(1 for row in rows if float(row.split("\t")[1]) > 0.0)
    print(f"clock_activity: {len(rows)} clock gates, {enabled} toggling in the workload, written to {arguments.output}")
    print(f"clock_activity: {registers} register clock pins, {registers - len(differ)} with their clock's "
          f"or their gate's activity, {len(differ)} other")
    for line in differ:
        print(f"clock_activity: differs {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
