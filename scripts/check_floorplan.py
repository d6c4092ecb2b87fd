#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# TARGETS
TARGETS = {
    "cpe_lane": {
        "placed_utilization": 0.54,
        "aspect_max": 2.0,
        "pin_sides": [("west", ["rx_*", "dec_*"]), ("east", ["*"])],
        "macro_orientation": {"fakeregfile_64x64": "MY"},
        "scan_chains": 4,
        "signal_layers": ("M1", "M6"),
        "supply_pin_layer": "M6",
    },
    "cpe_top": {
        "height_over_width": 2.0,
        "lanes": 8,
        "lane_channel": 10.0,
        "pin_sides": [("west", ["rx_*", "dec_*"]), ("east", ["fec_*"]), ("north", ["*"])],
        "macro_orientation": {"fakeregfile_64x64": "R0", "cpe_lane": "R0"},
        "scan_chains": 9,
        "root_chains": 8,
        "block_chains": 4,
        "clock_dividers": ["u_clocks.u_half_gate.u_icg", "clk_half",
                           "u_clocks.u_quarter_gate.u_icg", "clk_quarter"],
        "signal_layers": ("M1", "M7"),
        "supply_pin_layer": "M9",
    },
}
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
              "FW": "MXR90", "FE": "MYR90"}
FLUSH_UM = 0.05
SPARE_PREFIX = "spare_"
SIDE_UM = 0.001


def read_settings(path):
    """Plain `set name value` lines; braces give a Tcl list."""
    settings = {}
    for line in open(path):
        line = line.split(";#")[0].strip()
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if not match:
            continue
        name, value = match.groups()
        value = value.strip()
        if value.startswith("{"):
            settings[name] = re.findall(r"\{([^{}]*)\}|(\S+)", value[1:-1])
            settings[name] = [a or b for a, b in settings[name]]
        else:
            settings[name] = value
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": set(),
                                 "outputs": set()}
                pin = None
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"].add(pin)
            elif name and words[:2] == ["END", name]:
                name = None
            if name and pin and "DIRECTION" in words[:-1]:
                if words[words.index("DIRECTION") + 1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "route_layers": set()}
    section = None
    statements = []
    pending = []
    for line in open(path):
        line = line.split("#")[0]
        words = line.split()
        if not words:
            continue
        if words[:1] == ["END"] and not pending:
            statements.append(line)
            continue
        pending.append(line.strip())
        if line.rstrip().endswith(";"):
            statements.append(" ".join(pending)[:-1])
            pending = []
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS":
            layout["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
            layout["die"] = numbers[:4]
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            words = words[2:]
            if not words:
                continue
        elif words[0] == "END":
            section = None
            continue
        if not words or words[0] != "-":
            continue
        name = unescape(words[1])
        if section == "COMPONENTS":
            status = next((w for w in words if w in ("PLACED", "FIXED", "COVER")), "UNPLACED")
            at = words.index(status) if status != "UNPLACED" else None
            place = (float(words[at + 2]), float(words[at + 3])) if at else None
            orient = words[at + 5] if at else None
            layout["components"][name] = {"master": words[2], "status": status,
                                          "place": place, "orient": orient}
        elif section == "PINS":
            pin = {"layer": None, "box": None, "place": None, "direction": None}
            for i, word in enumerate(words):
                if word == "DIRECTION":
                    pin["direction"] = words[i + 1]
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[i + 1]
                    pin["box"] = [float(words[i + 3]), float(words[i + 4]),
                                  float(words[i + 7]), float(words[i + 8])]
                elif word in ("PLACED", "FIXED") and pin["place"] is None:
                    pin["place"] = (float(words[i + 2]), float(words[i + 3]))
            if "SPECIAL" in words:
                pin["special"] = True
            layout["pins"][name] = pin
        elif section == "NETS":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            layout["nets"][name] = [(unescape(inst), pin) for inst, pin in connections
                                    if not re.match(r"^-?\d+$", inst)]
            layout["route_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
        elif section == "SPECIALNETS":
            layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    return layout


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def side_of(pin, die, dbu):
    if pin["place"] is None or pin["box"] is None:
        return None
    x, y = pin["place"]
    box = [x + pin["box"][0], y + pin["box"][1], x + pin["box"][2], y + pin["box"][3]]
    tolerance = SIDE_UM * dbu
    if abs(box[0] - die[0]) <= tolerance:
        return "west"
    if abs(box[2] - die[2]) <= tolerance:
        return "east"
    if abs(box[1] - die[1]) <= tolerance:
        return "south"
    if abs(box[3] - die[3]) <= tolerance:
        return "north"
    return "inside"


def wanted_side(name, rules):
    base = name.split("[")[0]
    for side, patterns in rules:
        if any(fnmatch.fnmatchcase(base, p) or fnmatch.fnmatchcase(name, p) for p in patterns):
            return side
    return None


def trace_chains(layout, masters, in_port, out_port, count):
    """Follow each chain from its input port through SI/QN pairs, D/Q lockup latches and
    single-input cells."""
    loads = defaultdict(list)
    drivers = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            loads[net].append((inst, pin))
            drivers[(inst, pin)] = net
    port_net = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net

    def is_scan(inst):
        pins = masters.get(layout["components"][inst]["master"], {}).get("pins", set())
        return {"SI", "SE", "QN"} <= pins

    def is_latch(inst):
        pins = masters.get(layout["components"][inst]["master"], {}).get("pins", set())
        return {"D", "CLK", "Q"} <= pins and "SI" not in pins

    def is_block(inst):
        master = masters.get(layout["components"][inst]["master"], {})
        return master.get("class", "").startswith("BLOCK")

    def is_repeater(inst):
        pins = masters.get(layout["components"][inst]["master"], {}).get("pins", set())
        return pins in ({"A", "Y", "VDD", "VSS"},)

    chains = []
    for chain in range(count):
        net = port_net.get(f"{in_port}[{chain}]")
        order = []
        blocks = []
        elements = []
        end = None
        seen = set()
        frontier = [net] if net else []
        while frontier:
            net = frontier.pop()
            if net in seen:
                break
            seen.add(net)
            found = None
            latch = None
            block_pin = None
            for inst, pin in layout["nets"].get(net, []):
                if inst == "PIN" and pin.startswith(out_port + "["):
                    end = pin
                elif inst != "PIN" and pin == "SI" and is_scan(inst):
                    found = inst
                elif inst != "PIN" and pin == "D" and is_latch(inst):
                    latch = inst
                elif inst != "PIN" and pin.startswith(in_port + "[") and is_block(inst):
                    block_pin = (inst, pin)
            if found:
                order.append(found)
                elements.append(("flop", found))
                frontier = [drivers.get((found, "QN"))]
                continue
            if latch:
                elements.append(("latch", latch))
                frontier = [drivers.get((latch, "Q"))]
                continue
            if block_pin:
                inst, pin = block_pin
                blocks.append(f"{inst}/{pin}")
                elements.append(("block", f"{inst}/{pin}"))
                frontier = [drivers.get((inst, out_port + pin[len(in_port):]))]
                continue
            for inst, pin in layout["nets"].get(net, []):
                if inst != "PIN" and pin == "A" and is_repeater(inst):
                    frontier.append(drivers.get((inst, "Y")))
            if end:
                break
        chains.append({"flops": order, "blocks": blocks, "elements": elements, "end": end})
    return chains


def clock_tracer(layout, masters, dividers):
    """Clock of a cell's CLK pin: the input port, or the divider gate, reached back through
    buffers, inverters and clock gates. Gives the clock's name, or None and the reason."""
    pin_net = {}
    driver = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = (inst, pin)
                continue
            pin_net[(inst, pin)] = net
            master = masters.get(layout["components"][inst]["master"], {})
            if pin in master.get("outputs", ()):
                driver[net] = (inst, pin)

    def clock_of(cell):
        inst, pin = cell, "CLK"
        seen = set()
        while (inst, pin) in pin_net:
            net = pin_net[(inst, pin)]
            if net in seen:
                return None, f"net {net} closes a loop"
            seen.add(net)
            if net not in driver:
                return None, f"net {net} has no driver"
            inst, output = driver[net]
            if inst == "PIN":
                return output, None
            if inst in dividers:
                return dividers[inst], None
            master = layout["components"][inst]["master"]
            pins = masters.get(master, {}).get("pins", set())
            if output == "Y" and pins == {"A", "Y", "VDD", "VSS"}:
                pin = "A"
            elif output == "GCLK" and master.startswith("ICG"):
                pin = "CLK"
            else:
                return None, f"net {net} is driven by {inst}/{output} ({master})"
        return None, f"{inst}/{pin} is open"

    return clock_of


def check_lockups(check, chains, clock_of, end_lockup):
    """A lockup latch on the launching flop's clock at each change of clock and, where the level
    above may follow a chain with any clock, at each chain end. A block's chain may be followed
    by a flop of any clock. Gives the changes, chain ends included, and the latches."""
    changes = latches = 0
    untraced = []
    for number, chain in enumerate(chains):
        faults = []
        launch = None
        between = []

        def no_latch(where):
            if between:
                names = ", ".join(name for name, _ in between)
                faults.append(f"has lockup latch {names} {where}")

        def one_latch(capture):
            flop, clock = launch
            if len(between) != 1:
                faults.append(f"passes from {flop} ({clock}) to {capture} through "
                              f"{len(between)} lockup latches, target 1")
            elif between[0][1] not in (None, clock):
                faults.append(f"has lockup latch {between[0][0]} clocked by {between[0][1]}, "
                              f"not by {clock} of its launching flop {flop}")

        for kind, name in chain["elements"]:
            if kind == "block":
                no_latch(f"before the block chain {name}")
                launch = None
                between = []
                continue
            clock, problem = clock_of(name)
            if clock is None:
                untraced.append(f"{name}, since {problem}")
            if kind == "latch":
                latches += 1
                between.append((name, clock))
                continue
            if launch is None:
                no_latch(f"ahead of {name}, with no flop to launch it")
            elif launch[1] == clock:
                no_latch(f"between two {clock} flops, {launch[0]} and {name}")
            elif None not in (launch[1], clock):
                changes += 1
                one_latch(f"{name} ({clock})")
            launch = (name, clock)
            between = []
        if end_lockup and launch:
            changes += 1
            one_latch("the chain end")
        else:
            no_latch("after its last flop")
        more = f"; and {len(faults) - 3} more" if len(faults) > 3 else ""
        check.expect(not faults, f"scan: chain {number} {'; '.join(faults[:3])}{more}")
    check.expect(not untraced, f"scan: no clock traced to {len(untraced)} flops and latches, "
                 f"such as {'; '.join(untraced[:3])}")
    return changes, latches


def enable_tree(layout, masters, port):
    """Scan enable pins reached from the port through buffers, and the widest net on the way."""
    outputs = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst != "PIN" and pin == "Y":
                outputs[inst] = net
    start = next((net for net, connections in layout["nets"].items()
                  if ("PIN", port) in connections), None)
    reached, widest, frontier = 0, 0, [start] if start else []
    while frontier:
        net = frontier.pop()
        loads = [(inst, pin) for inst, pin in layout["nets"][net] if inst != "PIN" and pin != "Y"]
        widest = max(widest, len(loads))
        for inst, pin in loads:
            if pin == "SE":
                reached += 1
            elif pin == "A" and inst in outputs:
                frontier.append(outputs[inst])
    return reached, widest


def index_of(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def check_column(check, settings, target, components, masters, boxes, die, dbu):
    """Lanes in one column, lane 0 at the north, and each SRAM pair east of its own lane."""
    lane_master = settings.get("lane_master", "cpe_lane")
    lanes = {index_of(n): box for n, box in boxes if components[n]["master"] == lane_master}
    srams = [(n, box) for n, box in boxes if components[n]["master"] != lane_master]
    check.expect(sorted(lanes) == list(range(target["lanes"])),
                 f"lanes: found {sorted(lanes)}, target 0 to {target['lanes'] - 1}")
    if not lanes:
        return
    step = float(settings.get("step_x", 0)) * dbu
    strip = float(settings.get("port_strip", 0)) * dbu
    check.expect(len({box[0] for box in lanes.values()}) == 1, "lanes: not in one column")
    check.expect(all(abs(box[0] - die[0] - strip) <= step for box in lanes.values()),
                 f"lanes: not {strip / dbu} um inside the west edge")
    for index in range(1, len(lanes)):
        if index in lanes and index - 1 in lanes:
            gap = (lanes[index - 1][1] - lanes[index][3]) / dbu
            check.expect(abs(gap - target["lane_channel"]) <= 0.5,
                         f"lanes: channel of {gap:.2f} um above lane {index}, "
                         f"target {target['lane_channel']}")
    lane_east = max(box[2] for box in lanes.values())
    spine = float(settings.get("spine_width", 0)) * dbu
    check.expect(len(srams) == 2 * len(lanes), f"SRAMs: {len(srams)}, target {2 * len(lanes)}")
    check.expect(len({box[0] for _, box in srams}) == 1, "SRAMs: not in one column")
    for name, box in srams:
        lane = lanes.get(index_of(name))
        check.expect(box[0] >= lane_east + spine, f"SRAM {name}: not east of the spine")
        check.expect(lane is not None and box[1] >= lane[1] and box[3] <= lane[3],
                     f"SRAM {name}: not beside its lane")


def main():
    parser = argparse.ArgumentParser(
        description="Hold a layout and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells and macros")
    parser.add_argument("--stage", choices=("floorplan", "global", "place"), default="place")
    parser.add_argument("def_file")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    level = settings.get("top_module")
    if level not in TARGETS:
        sys.exit(f"check_floorplan: no targets for level {level!r}")
    target = TARGETS[level]
    masters = read_lef(args.lef)
    layout = read_def(args.def_file)
    check = Check()
    dbu = layout.get("dbu", 1000.0)
    die = layout["die"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    components = layout["components"]

    # SETTINGS
    for key in ("aspect_max", "scan_chains"):
        if key in target:
            check.expect(key in settings and float(settings[key]) == float(target[key]),
                         f"settings: {key} is {settings.get(key)}, target {target[key]}")
    check.expect(tuple(settings.get("signal_layers", ())) == target["signal_layers"],
                 f"settings: signal_layers {settings.get('signal_layers')}, "
                 f"target {' to '.join(target['signal_layers'])}")
    check.expect(settings.get("supply_pin_layer") == target["supply_pin_layer"],
                 f"settings: supply_pin_layer {settings.get('supply_pin_layer')}, "
                 f"target {target['supply_pin_layer']}")

    # DIE
    if "aspect_max" in target:
        check.expect(max(width, height) / min(width, height) <= target["aspect_max"] + 1e-9,
                     f"die: {width:.3f} x {height:.3f} um is over {target['aspect_max']}:1")
    if "height_over_width" in target:
        check.expect(height >= target["height_over_width"] * width,
                     f"die: {width:.1f} x {height:.1f} um has no long west and east edges")

    # UTILIZATION
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    check.expect(not unknown, f"lef: no view of {', '.join(unknown[:5])}")
    area = 0.0
    for comp in components.values():
        master = masters.get(comp["master"])
        if master and not master["class"].startswith(("CORE SPACER", "CORE ANTENNA")):
            area += master["size"][0] * master["size"][1]
    utilization = area / (width * height)
    if "placed_utilization" in target:
        # The floorplan is sized below the placed target, so that scan, repair and the
        # tree bring the lane to it.
        goal = target["placed_utilization"]
        start = float(settings.get("core_utilization", 0))
        check.expect(0 < start <= goal,
                     f"settings: core_utilization is {settings.get('core_utilization')}, "
                     f"above the placed target {goal}")
        if args.stage == "floorplan":
            check.expect(abs(utilization - start) <= 0.015,
                         f"utilization: {utilization:.3f} at the floorplan, set to {start}")
        elif args.stage == "global":
            check.expect(start - 0.015 <= utilization <= goal + 0.02,
                         f"utilization: {utilization:.3f} after global placement, outside "
                         f"{start} to {goal + 0.02:.2f}")
        else:
            check.expect(abs(utilization - goal) <= 0.02,
                         f"utilization: {utilization:.3f} placed, target {goal} +-0.02")
    print(f"check_floorplan: {width:.3f} x {height:.3f} um, utilization {utilization:.3f}")

    # PLACEMENT
    if args.stage != "floorplan":
        unplaced = [n for n, c in components.items() if c["status"] == "UNPLACED"]
        check.expect(not unplaced, f"placement: {len(unplaced)} cells unplaced, such as "
                     f"{', '.join(unplaced[:3])}")

    # MACROS
    halo = float(settings.get("macro_halo", 0)) * dbu
    macros = {n: c for n, c in components.items()
              if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    check.expect(bool(macros), "macros: none found")
    boxes = []
    for name, comp in sorted(macros.items()):
        master = masters[comp["master"]]
        w, h = master["size"]
        if DEF_ORIENT.get(comp["orient"], "") in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        x, y = comp["place"] or (None, None)
        want = target["macro_orientation"].get(comp["master"])
        check.expect(comp["status"] in ("FIXED", "PLACED"), f"macro {name}: not placed")
        check.expect(want is None or DEF_ORIENT.get(comp["orient"]) == want,
                     f"macro {name}: orientation {DEF_ORIENT.get(comp['orient'])}, target {want}")
        if x is None:
            continue
        box = (x, y, x + w * dbu, y + h * dbu)
        boxes.append((name, box))
        check.expect(box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and
                     box[3] <= die[3], f"macro {name}: outside the die")
    if level == "cpe_lane":
        check.expect(len(boxes) == 2, f"macros: {len(boxes)} SRAMs, target 2")
        if len(boxes) == 2:
            flush = FLUSH_UM * dbu
            tops = sorted(boxes, key=lambda item: item[1][1])
            check.expect(abs(tops[0][1][1] - die[1]) <= flush,
                         f"macro {tops[0][0]}: not flush with the south edge")
            check.expect(abs(die[3] - tops[1][1][3]) <= flush,
                         f"macro {tops[1][0]}: not flush with the north edge")
            step = float(settings.get("step_x", 0)) * dbu
            for name, box in boxes:
                middle = (box[0] + box[2]) / 2
                check.expect(abs(middle - (die[0] + die[2]) / 2) <= max(step, flush),
                             f"macro {name}: not in the middle of the die")

    if level == "cpe_top":
        check_column(check, settings, target, components, masters, boxes, die, dbu)

    # HALOS
    inside = []
    for name, comp in components.items():
        master = masters.get(comp["master"])
        if not master or name in macros or comp["place"] is None:
            continue
        x, y = comp["place"]
        cell = (x, y, x + master["size"][0] * dbu, y + master["size"][1] * dbu)
        for macro, box in boxes:
            if (cell[0] < box[2] + halo and cell[2] > box[0] - halo and
                    cell[1] < box[3] + halo and cell[3] > box[1] - halo):
                inside.append(f"{name} at {macro}")
    check.expect(not inside, f"halo: {len(inside)} cells within {halo / dbu} um of a macro, "
                 f"such as {', '.join(inside[:3])}")

    # PINS
    wrong = []
    for name, pin in layout["pins"].items():
        if pin.get("special"):
            continue
        side = side_of(pin, die, dbu)
        want = wanted_side(name, target["pin_sides"])
        if side != want:
            wrong.append(f"{name} on {side}, target {want}")
    check.expect(not wrong, f"pins: {len(wrong)} on the wrong side: {'; '.join(wrong[:5])}")

    # LAYERS
    low, high = (int(layer[1:]) for layer in target["signal_layers"])
    layers = {pin["layer"] for pin in layout["pins"].values()
              if pin["layer"] and not pin.get("special")} | layout["route_layers"]
    outside = sorted(layer for layer in layers if not low <= int(layer[1:]) <= high)
    check.expect(not outside, f"layers: signals on {', '.join(outside)}, "
                 f"target {' to '.join(target['signal_layers'])}")
    if args.stage != "floorplan":
        supply = int(target["supply_pin_layer"][1:])
        supply_pins = {pin["layer"] for pin in layout["pins"].values() if pin.get("special")}
        check.expect(supply_pins == {target["supply_pin_layer"]},
                     f"layers: supply pins on {sorted(supply_pins)}, "
                     f"target {target['supply_pin_layer']}")
        check.expect(all(int(layer[1:]) <= supply for layer in layout["special_layers"]),
                     f"layers: supply wires on {sorted(layout['special_layers'])}")

    # SCAN CHAINS
    if args.stage != "floorplan":
        in_port, out_port = settings.get("scan_chain_ports", ["scan_in", "scan_out"])
        count = target["scan_chains"]
        chains = trace_chains(layout, masters, in_port, out_port, count)
        # Spare flops have every input tied, so they stand on no chain and are counted apart.
        all_scan = [n for n, c in components.items()
                    if {"SI", "SE", "QN"} <= masters.get(c["master"], {}).get("pins", set())]
        scan_flops = [n for n in all_scan if not n.startswith(SPARE_PREFIX)]
        spare_flops = [n for n in all_scan if n.startswith(SPARE_PREFIX)]
        first_stage = settings.get("sync_first_stage", "first_stage")
        lengths = [len(chain["flops"]) for chain in chains]
        for number, chain in enumerate(chains):
            check.expect(chain["end"] == f"{out_port}[{number}]",
                         f"scan: chain {number} ends at {chain['end']}, not {out_port}[{number}]")
            last = chain["flops"][-1] if chain["flops"] else ""
            check.expect(first_stage not in last,
                         f"scan: chain {number} ends on a synchronizer's first stage ({last})")
        check.expect(sum(lengths) == len(scan_flops),
                     f"scan: chains hold {sum(lengths)} of {len(scan_flops)} scan flops")
        balanced = lengths[:target.get("root_chains", count)]
        check.expect(balanced and max(balanced) - min(balanced) <= 1,
                     f"scan: chain lengths {balanced} differ by more than one")
        for number, chain in enumerate(chains):
            want = target.get("block_chains", 0) if number < target.get("root_chains", 0) else 0
            owners = {pin.split("/")[0] for pin in chain["blocks"]}
            check.expect(len(chain["blocks"]) == want and len(owners) <= 1,
                         f"scan: chain {number} passes {len(chain['blocks'])} block chains "
                         f"({', '.join(chain['blocks'][:4])}), target {want} of one block")
        chained_spares = [name for chain in chains for name in chain["flops"]
                          if name.startswith(SPARE_PREFIX)]
        check.expect(not chained_spares,
                     f"scan: spare flops on a chain, such as {', '.join(chained_spares[:3])}")
        print(f"check_floorplan: scan chains of {', '.join(str(n) for n in lengths)} flops, "
              f"{len(spare_flops)} spare flops ({SPARE_PREFIX}*) counted apart")

        # LOCKUP LATCHES
        pairs = target.get("clock_dividers", [])
        dividers = dict(zip((unescape(name) for name in pairs[::2]), pairs[1::2]))
        missing = sorted(set(dividers) - set(components))
        check.expect(len(pairs) % 2 == 0 and not missing,
                     f"target: clock_dividers ({' '.join(pairs)}) do not pair gates of this "
                     f"layout with clocks{', such as ' + missing[0] if missing else ''}")
        end_lockup = settings.get("scan_end_lockup", "0") == "1"
        changes, latches = check_lockups(check, chains, clock_tracer(layout, masters, dividers),
                                         end_lockup)
        ends = " and chain ends" if end_lockup else ""
        check.expect(changes == latches,
                     f"scan: {changes} clock changes{ends} against {latches} lockup latches")
        # Repair may resize a latch or change its threshold voltage, so only its function is held.
        family = re.match(r"[A-Z]+x", settings.get("lockup_latch_master", ""))
        check.expect(family is not None, "settings: no lockup_latch_master")
        family = family[0] if family else ""
        wrong = [f"{name} ({components[name]['master']})" for chain in chains
                 for kind, name in chain["elements"]
                 if kind == "latch" and not components[name]["master"].startswith(family)]
        check.expect(not wrong, f"scan: {len(wrong)} lockup latches are no {family}* cells, "
                     f"such as {', '.join(wrong[:3])}")
        print(f"check_floorplan: scan chains change clock {changes} times through {latches} "
              f"lockup latches{', chain ends included' if end_lockup else ''}")

        enable = settings.get("scan_enable_port", "scan_en")
        fanout = int(settings.get("scan_enable_fanout", 24))
        reached, widest = enable_tree(layout, masters, enable)
        flop_pins = sum(1 for n in scan_flops)
        check.expect(reached == flop_pins,
                     f"scan: {enable} reaches {reached} of {flop_pins} scan enable pins")
        check.expect(widest <= fanout,
                     f"scan: a net of the {enable} tree drives {widest} pins, limit {fanout}")

    if args.stage == "floorplan":
        print("check_floorplan: placement, supply and scan are left to the placed layout")
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
