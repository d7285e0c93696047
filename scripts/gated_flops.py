#!/usr/bin/env python3

import argparse
import re
from collections import Counter

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description="counts the flops of a netlist by the clock gate that drives them")
    parser.add_argument("netlist", help="flat netlist of the routed level")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()
    drivers = {}
    flops = []
    for cell, name, body in CELL.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for output in ("X", "Y", "GCLK"):
            if output in pins:
                drivers[pins[output]] = (cell, name.lstrip("\\"), pins)
        if "dfrbp" in cell:
            flops.append(pins["CLK"])
    if not flops:
        raise SystemExit(f"{args.netlist}: no flops found")

    # walk up through the tree's buffers and inverters to a gate or a port
    sources = Counter()
    for net in flops:
        while net in drivers and drivers[net][0].startswith(("sg13g2_buf", "sg13g2_inv")):
            net = drivers[net][2]["A"]
        if net in drivers and "gcp" in drivers[net][0]:
            sources["behind a clock gate"] += 1
        else:
            sources["on the free clock"] += 1
    for source, count in sources.most_common():
        print(f"{source}: {count} of {len(flops)} flops ({100.0 * count / len(flops):.1f}%)")


if __name__ == "__main__":
    main()
