"""Antenna rule on a GDS, with the metal and gates inside the SRAMs.

The kit's KLayout antenna deck counts a gate as protected on every layer once
any diffusion (a driver or a diode) joins its net on some layer, and sign-off's
antenna check reads the routed wires against each SRAM pin's abstract. Neither
sees a gate inside an SRAM whose pin takes a long wire before its driver or a
diode joins it. This check runs a copy of the kit's deck in which a driver or
diode counts only from the metal layer that joins it: on each layer the ratio
adds that layer's metal area over the gate area unless a diffusion of more
than 0.16 um2 is joined at or below that layer, and the Ant.b limit (200)
applies to the sum over the layers, with or without a diode.

    python3 scripts/antenna_strict.py --gds GDS --top CELL --work DIR
        [--def DEF] [--threads N] [--expect fail]

The copy of the deck is written to DIR; each of its three changes to the kit's
deck must apply exactly once. The run fails on any marker of any rule, on a
report that lacks any of the deck's 31 rules (the deck names a rule only once
it has run it), on a non-zero exit of KLayout, and on a missing or unreadable
report. With --def, markers are named by the SRAM instance that holds them.
With --expect fail, the run passes only where the check finds a marker (the
own bad cases).
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

KIT_DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_SIZE = (784.48, 191.34)
RULES = 31
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# The ratio that each Ant.b rule compares with its limit
RATIO_NAMES = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
               "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
               "TopMetal2": "sum_m1_tm2"}

# The three changes, as regular expressions over the kit's deck, and the
# kit's folder for the deck's own files
CHANGES = [
    ("no diode flag", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("diode on each layer", r"\{ var =>", '{ "d" => diode, var =>'),
    ("ratio zero where joined", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    sys.exit(1)


def write_deck(path):
    try:
        with open(KIT_DECK) as handle:
            deck = handle.read()
    except OSError as error:
        fail(f"kit deck {KIT_DECK}: {error}")
    for name, pattern, replacement in CHANGES:
        deck, count = re.subn(pattern, lambda _: replacement, deck)
        if count != 1:
            fail(f"the change '{name}' applied {count} times to {KIT_DECK}, not once")
    deck, count = re.subn(r"(?m)^ *script_dir = .*$",
                          lambda _: f"script_dir = '{os.path.dirname(KIT_DECK)}'", deck)
    if count != 1:
        fail(f"the deck's script_dir line was found {count} times, not once")
    with open(path, "w") as handle:
        handle.write(deck)


def sram_boxes(def_path):
    """Bounding boxes of the SRAM instances in a DEF, by instance name."""
    boxes = []
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{def_path}: no UNITS line")
    scale = float(units.group(1))
    pattern = re.compile(r"-\s+(\S+)\s+" + SRAM + r"\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for name, x, y, orient in pattern.findall(text):
        width, height = SRAM_SIZE
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        boxes.append((name.replace("\\", ""), x0, y0, x0 + width, y0 + height))
    if len(boxes) != 16:
        fail(f"{def_path}: found {len(boxes)} SRAM instances, not 16")
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    args = parser.parse_args()

    # KLayout reads a relative report path from the input's folder
    args.work = os.path.abspath(args.work)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict.drc")
    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "antenna.log")
    write_deck(deck)
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", f"log={log}.deck"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"klayout exited with {status} (log {log})")

    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report {report}: {error}")
    categories = [category.findtext("name") for category in root.find("categories")]
    if len(categories) != RULES or len(set(categories)) != RULES:
        fail(f"report {report} names {len(categories)} rules, not the deck's {RULES}")
    if not any(name == "Ant.b_Metal2" for name in categories):
        fail(f"report {report} has no rule Ant.b_Metal2")

    boxes = sram_boxes(args.def_path) if args.def_path else []
    markers = []
    for item in root.find("items"):
        rule = item.findtext("category").strip("'")
        values = [value.text or "" for value in item.find("values")]
        polygon = next((value for value in values if value.startswith("polygon:")), None)
        if polygon is None:
            fail(f"a marker of {rule} has no polygon")
        points = [tuple(float(number) for number in point.split(","))
                  for point in re.findall(r"-?[\d.]+,-?[\d.]+", polygon)]
        if not points:
            fail(f"unreadable polygon of {rule}: {polygon}")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        ratios = dict(re.match(r"\[#(\w+)\] float: (\S+)", value).groups()
                      for value in values if re.match(r"\[#(\w+)\] float:", value))
        layer = rule.split("_", 1)[1] if "_" in rule else ""
        ratio = ratios.get(RATIO_NAMES.get(layer, ""), "")
        where = next((name for name, x0, y0, x1, y1 in boxes if x0 <= x <= x1 and y0 <= y <= y1), None)
        markers.append((rule, x, y, ratio, where))

    # A gate whose layer carries a ratio over the limit shows once per layer
    # from there up; the first layer over the limit is the one reported
    gates = {}
    for rule, x, y, ratio, where in markers:
        key = (round(x, 3), round(y, 3))
        if key not in gates:
            gates[key] = (rule, ratio, where)
    groups = {}
    for (x, y), (rule, ratio, where) in sorted(gates.items()):
        groups.setdefault((where or ("outside the SRAMs" if boxes else "gate"), rule, ratio), []).append((x, y))

    by_rule = {}
    for rule, *_ in markers:
        by_rule[rule] = by_rule.get(rule, 0) + 1
    print(f"antenna_strict: {args.gds} (top {args.top}): {len(markers)} markers on {len(gates)} gates, "
          f"{len(groups)} groups of equal ratio; rules {RULES} of {RULES} run")
    for rule in sorted(by_rule):
        print(f"  rule {rule}: {by_rule[rule]}")
    for (where, rule, ratio), points in sorted(groups.items()):
        shown = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in points[:4])
        more = f" and {len(points) - 4} more" if len(points) > 4 else ""
        ratio_text = f"{float(ratio):.1f}" if ratio else "no ratio"
        print(f"  {where}: {rule} {ratio_text}, {len(points)} gates at {shown}{more}")

    found = bool(markers)
    if args.expect == "fail":
        if found:
            print(f"PASS antenna_strict bad case: {len(markers)} markers found, as expected")
            return
        fail(f"bad case {args.gds}: no marker found")
    if found:
        fail(f"{len(gates)} gates over an antenna limit")
    print(f"PASS antenna_strict: no marker")


if __name__ == "__main__":
    main()
