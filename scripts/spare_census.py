#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_def, read_lef
from checklib import CheckError, cannot_run, require, result

NAME = "spare_census"
PREFIX = "spare_"
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|DLH)")
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SHARE = (0.0125, 0.0175)


def read_settings(path):
    """`set name value` statements, a braced value spanning lines as a list of words."""
    settings = {}
    text = re.sub(r";#[^\n]*", "", open(path).read())
    for match in re.finditer(r"^set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = [a or b for a, b in re.findall(r"\{([^{}]*)\}|(\S+)", value[1:-1])]
        else:
            settings[name] = value
    return settings


def regions_and_groups(path):
    """REGIONS boxes and GROUPS members of a DEF, which read_def leaves out."""
    text = open(path).read()
    regions = {}
    block = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    for name, body in re.findall(r"-\s+(\S+)\s+(.*?);", block.group(1) if block else "", re.S):
        numbers = [float(n) for n in re.findall(r"-?\d+", body.split("+")[0])]
        regions[name] = [numbers[i:i + 4] for i in range(0, len(numbers) - 3, 4)]
    groups = {}
    block = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    for name, body in re.findall(r"-\s+(\S+)\s+(.*?);", block.group(1) if block else "", re.S):
        words = body.split()
        region = words[words.index("REGION") + 1] if "REGION" in words else None
        members = {word.replace("\\", "") for word in words[:words.index("+")]} \
            if "+" in words else {word.replace("\\", "") for word in words}
        groups[name] = (region, members)
    return regions, groups


def centre(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    x, y = component["place"]
    return x / dbu + width / 2, y / dbu + height / 2


def inside(point, boxes, dbu):
    x, y = point
    return any(x0 / dbu <= x < x1 / dbu and y0 / dbu <= y < y1 / dbu for x0, y0, x1, y1 in boxes)


def match_anchors(anchors, clusters, reach):
    """Each anchor group its own cluster within reach, by augmenting paths."""
    options = {key: [name for name, point in clusters.items() if math.dist(point, spot) <= reach]
               for key, spot in anchors.items()}
    owner = {}

    def assign(key, seen):
        for name in options[key]:
            if name in seen:
                continue
            seen.add(name)
            if name not in owner or assign(owner[name], seen):
                owner[name] = key
                return True
        return False

    unmatched = [key for key in anchors if not assign(key, set())]
    return {key: name for name, key in owner.items()}, unmatched


def main():
    parser = argparse.ArgumentParser(
        description="Count a layout's spare cells by kind and region, and hold them to the "
                    "level's spare settings.")
    parser.add_argument("--settings", required=True, help="the level's flow settings")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("layout", help="the final DEF")
    args = parser.parse_args()
    limit = f"share {SHARE[0]:.2%} to {SHARE[1]:.2%}, reach from settings"

    try:
        require([args.settings, args.layout] + args.lef)
        settings = read_settings(args.settings)
        for key in ("spare_cells", "spare_tie_cell", "spare_reach"):
            if key not in settings:
                raise CheckError(f"{args.settings} sets no {key}")
        masters = read_lef(args.lef)
        layout = read_def(args.layout)
        regions, groups = regions_and_groups(args.layout)
    except (CheckError, OSError, ValueError, KeyError) as error:
        return cannot_run(NAME, error, limit)

    dbu = layout["dbu"]
    reach = float(settings["spare_reach"])
    components = layout["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        return cannot_run(NAME, f"no LEF for {', '.join(unknown[:3])}", limit)
    failures = []

    # KINDS
    spares = {name: c for name, c in components.items() if name.startswith(PREFIX)}
    counted = {name: c for name, c in components.items()
               if not SKIPPED.match(c["master"]) and not masters[c["master"]]["class"].startswith("BLOCK")}
    share = len(spares) / len(counted) if counted else 0.0
    kinds = Counter(c["master"] for c in spares.values())
    clusters = defaultdict(list)
    for name in spares:
        match = re.match(rf"^{PREFIX}(\d+)_", name)
        if not match:
            failures.append(f"spare {name} belongs to no numbered cluster")
            continue
        clusters[int(match.group(1))].append(name)
    wanted = Counter(settings["spare_cells"] + [settings["spare_tie_cell"]])
    for number, members in sorted(clusters.items()):
        have = Counter(components[name]["master"] for name in members)
        if have != wanted:
            failures.append(f"cluster {number} holds {sorted((have - wanted).elements())} more and "
                            f"{sorted((wanted - have).elements())} fewer cells than the settings")
            break
    if not spares:
        failures.append("no spare cells")
    if not SHARE[0] <= share <= SHARE[1]:
        failures.append(f"spares are {share:.2%} of {len(counted)} placed cells")

    # TIES
    drivers = {}
    loads = defaultdict(list)
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN" or inst not in components:
                continue
            if pin in masters[components[inst]["master"]]["outputs"]:
                drivers[net] = inst
            else:
                loads[net].append((inst, pin))
    connected = defaultdict(dict)
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst in spares:
                connected[inst][pin] = net
    untied = []
    driving = []
    for name, component in spares.items():
        master = masters[component["master"]]
        if component["master"] == settings["spare_tie_cell"]:
            continue
        for pin in sorted(master["pins"] - master["outputs"] - {"VDD", "VSS"}):
            net = connected[name].get(pin)
            if net is None or not drivers.get(net, "").startswith(PREFIX) \
                    or components[drivers[net]]["master"] != settings["spare_tie_cell"]:
                untied.append(f"{name}/{pin}")
        for pin in master["outputs"]:
            net = connected[name].get(pin)
            if net is not None and loads.get(net):
                driving.append(f"{name}/{pin}")
    if untied:
        failures.append(f"{len(untied)} spare inputs are not tied by a spare tie cell, such as "
                        f"{', '.join(untied[:3])}")
    if driving:
        failures.append(f"{len(driving)} spare outputs drive loads, such as {', '.join(driving[:3])}")
    unplaced = [name for name, c in spares.items() if c["status"] != "FIXED"]
    if unplaced:
        failures.append(f"{len(unplaced)} spares are not fixed in place, such as {unplaced[0]}")

    # REGIONS
    by_region = Counter()
    outside = []
    for name, component in spares.items():
        point = centre(component, masters, dbu)
        region = next((r for r, boxes in regions.items() if inside(point, boxes, dbu)), None)
        by_region[region or "none"] += 1
        if region:
            members = [g for g, (owner, names) in groups.items() if owner == region and name in names]
            if not members:
                outside.append(f"{name} in {region}")
    if outside:
        failures.append(f"{len(outside)} spares stand in a region outside its group, such as "
                        f"{outside[0]}")

    # REACH
    spots = {}
    for number, members in clusters.items():
        points = [centre(components[name], masters, dbu) for name in members]
        spots[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    registers = {name: centre(c, masters, dbu) for name, c in components.items()
                 if REGISTER.match(c["master"]) and not name.startswith(PREFIX) and c["place"]}
    farthest, worst = 0.0, None
    for name, point in registers.items():
        distance = min((math.dist(point, spot) for spot in spots.values()), default=math.inf)
        if distance > farthest:
            farthest, worst = distance, name
    if farthest > reach:
        failures.append(f"register {worst} is {farthest:.1f} um from its nearest cluster, "
                        f"reach {reach:.1f} um")

    # ANCHORS
    anchored = ""
    if "spare_anchor" in settings:
        pattern, bits = settings["spare_anchor"][0], int(settings["spare_anchor"][1])
        wanted_groups = int(settings.get("spare_anchor_groups", "0"))
        points = defaultdict(list)
        for name, point in registers.items():
            match = re.search(pattern.replace("\\\\?", ""), name)
            if match:
                points[int(match.group(1)) // bits].append(point)
        anchors = {key: (sum(p[0] for p in ps) / len(ps), sum(p[1] for p in ps) / len(ps))
                   for key, ps in points.items()}
        if len(anchors) != wanted_groups:
            failures.append(f"{len(anchors)} anchor groups match {pattern}, not {wanted_groups}")
        middle = {number: spot for number, spot in spots.items()
                  if any(inside(spot, boxes, dbu) for boxes in regions.values())}
        copies = int(settings.get("spare_anchor_clusters", "1"))
        wanted_anchors = {(key, copy): spot for key, spot in anchors.items() for copy in range(copies)}
        matched, unmatched = match_anchors(wanted_anchors, middle, reach)
        if unmatched:
            groups_short = sorted({key for key, _ in unmatched})
            failures.append(f"anchor groups {groups_short} have fewer than {copies} clusters of "
                            f"their own in a region within {reach:.1f} um")
        distances = [math.dist(wanted_anchors[key], middle[number]) for key, number in matched.items()]
        anchored = (f", {len(anchors)} anchor groups with {len(matched)} clusters of their own "
                    f"in a region, the farthest {max(distances, default=0):.1f} um away")

    print(f"spare_census: {len(spares)} spares in {len(clusters)} clusters, {share:.2%} of "
          f"{len(counted)} placed cells")
    print("spare_census: kinds " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print("spare_census: regions " + ", ".join(f"{count} in {region}"
                                               for region, count in sorted(by_region.items())))
    print(f"spare_census: {len(registers)} registers, the farthest ({worst}) {farthest:.1f} um "
          f"from a cluster{anchored}")
    for failure in failures:
        print(f"spare_census: {failure}", file=sys.stderr)
    return result(NAME, not failures, f"{len(spares)} spares, {share:.2%}, farthest {farthest:.1f} um",
                  limit)


if __name__ == "__main__":
    sys.exit(main())
