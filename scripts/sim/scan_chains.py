#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_out back to scan_in."""
import re
import sys

BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
FLOP = re.compile(r"sg13g2_sdf")
CHAINS = 8


def parse(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    driver = {}
    flops = {}
    cell_pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    for cell, name, body in cell_pattern.findall(text):
        pins = dict(pin_pattern.findall(body))
        if cell.startswith(BUFFERS) and "X" in pins:
            driver[pins["X"]] = ("buffer", pins["A"])
        elif cell.startswith(INVERTERS) and "Y" in pins:
            driver[pins["Y"]] = ("inverter", pins["A"])
        elif FLOP.match(cell):
            flops[name] = pins
            driver[pins["Q"]] = ("flop", name)
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        driver[left] = ("buffer", right)
    return driver, flops


def trace(driver, flops, chain):
    net = f"scan_out[{chain}]"
    order = []
    inversions = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        if net not in driver:
            raise ValueError(f"chain {chain}: net {net} has no buffer, inverter or flop driver")
        kind, source = driver[net]
        if kind == "flop":
            if source in seen:
                raise ValueError(f"chain {chain}: loop at {source}")
            seen.add(source)
            order.append(source)
            net = flops[source]["SCD"]
        else:
            inversions += kind == "inverter"
            net = source
    return order, inversions


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_chains.py NETLIST")
    driver, flops = parse(sys.argv[1])
    failed = False
    on_chain = set()
    for chain in range(CHAINS):
        try:
            order, inversions = trace(driver, flops, chain)
        except ValueError as error:
            print(f"FAIL trace: {error}")
            failed = True
            continue
        on_chain.update(order)
        print(f"chain {chain} length {len(order)} inversions {inversions}")
    stray = len(flops) - len(on_chain)
    if stray:
        print(f"FAIL trace: {stray} of {len(flops)} scan flops are on no chain")
        failed = True
    else:
        print(f"PASS trace: all {len(flops)} scan flops are on the chains")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
