#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_def, read_lef

HOLD = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^(BUF|HB|INV)")
GROUPS = ("fec_ outputs", "other outputs", "lane inputs", "scan inputs", "register data pins",
          "SRAM inputs", "clock gate enables", "other pins")


def endpoint_group(inst, pin, components, masters, port_direction):
    if inst == "PIN":
        if port_direction.get(pin) != "OUTPUT":
            return None
        return "fec_ outputs" if pin.startswith("fec_") else "other outputs"
    master = components[inst]["master"]
    lef = masters.get(master, {})
    if lef.get("class", "").startswith("BLOCK"):
        return "SRAM inputs" if master.startswith("fakeregfile") else "lane inputs"
    if master.startswith("ICG"):
        return "clock gate enables"
    if pin == "SI":
        return "scan inputs"
    if re.match(r"^(SDF|DFF|DLL|DHL)", master) and pin == "D":
        return "register data pins"
    return "other pins"


def main():
    parser = argparse.ArgumentParser(
        description="Sort a layout's hold buffers by the kind of endpoint that their chains end on.")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("layout", help="a placed or routed DEF")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    layout = read_def(args.layout)
    components = layout["components"]
    port_direction = {name: pin["direction"] for name, pin in layout["pins"].items()}

    loads = defaultdict(list)
    output_net = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                loads[net].append((inst, pin))
                continue
            if inst not in components:
                continue
            outputs = masters.get(components[inst]["master"], {}).get("outputs", set())
            if pin in outputs:
                output_net[inst] = net
            else:
                loads[net].append((inst, pin))

    # A hold buffer counts once, for the first endpoint kind down its chain of buffers.
    counts = Counter()
    chains = Counter()
    for name, component in components.items():
        if not HOLD.match(name):
            continue
        frontier = [output_net.get(name)]
        seen = set()
        found = None
        while frontier and found is None:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in loads[net]:
                if inst != "PIN" and BUFFER.match(components[inst]["master"]) and inst in output_net:
                    frontier.append(output_net[inst])
                    continue
                group = endpoint_group(inst, pin, components, masters, port_direction)
                if group:
                    found = group
                    break
        counts[found or "other pins"] += 1
    total = sum(counts.values())
    print(f"hold_groups: {total} hold buffers in {args.layout}")
    for group in GROUPS:
        print(f"hold_groups: {group}: {counts[group]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
