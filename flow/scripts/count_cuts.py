#!/usr/bin/env python3
# Nets crossing the cuts between tiles

import argparse
import json
import re
import sys

# Horizontal routing tracks per um on the top's layers, as the platform lays them out
TRACKS_PER_UM = {"M2": 7 / 0.270, "M4": 1 / 0.048, "M6": 1 / 0.064}

TILE_MASTER = "lmx_tile"


def read_tile_pins(lef_path):
    """Return {bit name: (x, y)} of the tile pin centres, and the tile size."""
    pins = {}
    size = None
    current = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif words[0] == "RECT" and current is not None and current not in pins:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pins[current] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return pins, size


def read_placement(def_path):
    """Return {instance: x centre in um} from the COMPONENTS of a DEF."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    position = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        position[name] = int(match.group(2)) / units
    return position


def read_def_nets(def_path, tile_pins, tile_mid_y, origin):
    """Return {net: [(x, region)]} for every signal net of a placed DEF."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    position = read_placement(def_path)
    ports = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split(";"):
        name = re.search(r"-\s+(\S+)", block)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if name and place:
            ports[name.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";"):
        name = re.search(r"-\s+(\S+)", block)
        if not name or "+ USE CLOCK" in block:
            continue
        points = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block):
            inst = inst.replace("\\", "")
            pin = pin.replace("\\", "")
            if inst == "PIN":
                x, y = ports.get(pin, (None, None))
                if x is not None:
                    points.append((x, "north" if y > tile_mid_y else "spine"))
            elif inst in origin:
                x, y = tile_pins.get(pin, (None, None))
                if x is not None:
                    points.append((origin[inst][0] + x, "north" if origin[inst][1] + y > tile_mid_y else "spine"))
            elif inst in position:
                points.append((position[inst], None))
        nets[name.group(1)] = points
    return nets


def split_top(text, separator=","):
    """Split at separators that are outside braces."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.aliases = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        body = text[text.index(";", text.index("module")) + 1:]
        for statement in self.statements(body):
            self.parse(statement)

    @staticmethod
    def statements(body):
        statement, index = [], 0
        escaped = False
        for char in body:
            if char == "\\":
                escaped = True
            elif escaped and char.isspace():
                escaped = False
            if char == ";" and not escaped:
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(char)

    def parse(self, statement):
        words = statement.split(None, 1)
        if not words or words[0] == "endmodule":
            return
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            msb = int(match.group(3)) if match.group(2) else None
            lsb = int(match.group(4)) if match.group(2) else None
            for name in split_top(match.group(5)):
                self.ranges[name] = (msb, lsb)
                if keyword != "wire":
                    self.ports[name] = keyword
            return
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            for a, b in zip(self.bits(left), self.bits(right)):
                if a and b:
                    self.aliases.setdefault(a, set()).add(b)
                    self.aliases.setdefault(b, set()).add(a)
            return
        match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            return
        master, name, connections = match.groups()
        pins = {}
        for connection in re.finditer(r"\.(\\?\S+?)\s*\(", connections):
            start = connection.end()
            depth = 1
            index = start
            while depth:
                if connections[index] == "(":
                    depth += 1
                elif connections[index] == ")":
                    depth -= 1
                index += 1
            pins[connection.group(1)] = connections[start:index - 1].strip()
        self.instances.append((master, name, pins))

    def bits(self, expression):
        """Expand an expression into bit names, most significant first; None for a constant."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            found = []
            for part in split_top(expression[1:-1]):
                found += self.bits(part)
            return found
        match = re.match(r"(\d+)'[bhdo]([0-9a-fA-FxXzZ_]+)", expression)
        if match:
            return [None] * int(match.group(1))
        if expression.startswith("\\"):
            return [expression.split()[0]]
        match = re.match(r"([\w$]+)\s*\[(\d+):(\d+)\]$", expression)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        match = re.match(r"([\w$]+)\s*\[(\d+)\]$", expression)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        msb, lsb = self.ranges.get(expression, (None, None))
        if msb is None:
            return [expression]
        step = -1 if msb >= lsb else 1
        return [f"{expression}[{index}]" for index in range(msb, lsb + step, step)]


def pin_bits(pin, width_of):
    width = width_of.get(pin)
    if width is None:
        return [pin]
    return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan.json from the floorplan generator")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--netlist", required=True, help="flat gate netlist of the top")
    parser.add_argument("--def", dest="def_file", help="placed DEF; without it, cells are estimated from their nets")
    parser.add_argument("--usable", type=float, default=0.6, help="share of the tracks that signals can use")
    args = parser.parse_args()

    plan = json.load(open(args.floorplan))
    tile_pins, tile_size = read_tile_pins(args.tile_lef)
    width_of = {}
    for bit in tile_pins:
        match = re.match(r"(\w+)\[(\d+)\]$", bit)
        if match:
            width_of[match.group(1)] = max(width_of.get(match.group(1), 0), int(match.group(2)) + 1)
    origin = {tile["name"]: (tile["x"], tile["y"]) for tile in plan["tiles"]}
    tile_mid_y = plan["tiles"][0]["y"] + tile_size[1] / 2

    print(f"count_cuts: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    print(f"count_cuts: {len(netlist.instances)} instances, {len(netlist.ports)} ports")

    # Merge assigned nets
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for a, others in netlist.aliases.items():
        for b in others:
            parent[find(a)] = find(b)

    # Collect terminals: anchored at tile pins and ports, free at standard cells
    anchors = {}
    cell_nets = {}
    for master, name, pins in netlist.instances:
        if master == TILE_MASTER:
            x0, y0 = origin[name]
            for pin, expression in pins.items():
                for bit, net in zip(pin_bits(pin, width_of), netlist.bits(expression)):
                    if net and bit in tile_pins:
                        x, y = tile_pins[bit]
                        anchors.setdefault(find(net), []).append((x0 + x, "north" if y0 + y > tile_mid_y else "spine"))
        else:
            nets = []
            for expression in pins.values():
                nets += [find(net) for net in netlist.bits(expression) if net]
            cell_nets[name] = nets

    # Ports sit over their tile pin, on the west edge, or at the centre for clk and spine outputs
    centre = plan["die"][2] / 2
    for port in netlist.ports:
        for bit in netlist.bits(port):
            net = find(bit)
            if port.startswith("st_") or port.startswith("mem_") or port == "clk":
                if net not in anchors:
                    anchors.setdefault(net, []).append((centre, "north" if port.startswith("mem_") else "spine"))
            else:
                anchors.setdefault(net, []).append((0.0, "spine"))

    # Take the placed nets from the DEF, or relax free cells toward the mean of their nets
    if args.def_file:
        placed = read_def_nets(args.def_file, tile_pins, tile_mid_y, origin)
        print(f"count_cuts: {len(placed)} placed nets from {args.def_file}")
    else:
        net_cells = {}
        for cell, nets in cell_nets.items():
            for net in nets:
                net_cells.setdefault(net, []).append(cell)
        position = {cell: centre for cell in cell_nets}
        for _ in range(60):
            net_mean = {}
            for net, cells in net_cells.items():
                xs = [x for x, _ in anchors.get(net, [])] + [position[cell] for cell in cells]
                net_mean[net] = sum(xs) / len(xs)
            for cell, nets in cell_nets.items():
                if nets:
                    position[cell] = sum(net_mean[net] for net in nets) / len(nets)
        print("count_cuts: cell positions estimated; nets that reach no tile pin or port are left out")
        placed = {}
        for net in set(anchors) | set(net_cells):
            if net in anchors:
                placed[net] = anchors[net] + [(position[cell], None) for cell in net_cells.get(net, [])]

    # Count nets that span each cut, by region
    cuts = [(channel["west"] + channel["east"]) / 2 for channel in plan["channels"]]
    counts = {"spine": [0] * len(cuts), "north": [0] * len(cuts)}
    for net, points in placed.items():
        if net in ("VDD", "VSS") or len(points) < 2:
            continue
        xs = [x for x, _ in points]
        regions = {region for _, region in points if region}
        region = "north" if regions == {"north"} else "spine"
        low, high = min(xs), max(xs)
        for index, cut in enumerate(cuts):
            if low < cut < high:
                counts[region][index] += 1

    # Compare with the usable horizontal tracks of each region
    spine_height = plan["spine"][1] - plan["spine"][0]
    north_height = plan["north"][1] - plan["north"][0]
    per_um = sum(TRACKS_PER_UM.values())
    capacity = {
        "spine": int(spine_height * per_um * args.usable),
        "north": int(north_height * per_um * args.usable),
    }
    print(f"count_cuts: {per_um:.1f} horizontal tracks per um on {', '.join(TRACKS_PER_UM)}, {args.usable:.0%} usable")
    print(f"count_cuts: spine {spine_height:.2f} um holds {capacity['spine']} nets, north row {north_height:.2f} um holds {capacity['north']}")
    print()
    print("| Cut | x (um) | Spine nets | Spine usable | North nets | North usable |")
    print("|---|---|---|---|---|---|")
    failed = 0
    for index, cut in enumerate(cuts):
        spine, north = counts["spine"][index], counts["north"][index]
        mark = ""
        if spine > capacity["spine"] or north > capacity["north"]:
            failed += 1
            mark = " OVER"
        print(f"| {index}-{index + 1} | {cut:.1f} | {spine} | {capacity['spine']} | {north} | {capacity['north']} |{mark}")
    print()
    worst = max(range(len(cuts)), key=lambda index: counts["spine"][index])
    needed = counts["spine"][worst] / (per_um * args.usable)
    print(f"count_cuts: the busiest cut ({worst}-{worst + 1}) needs a spine of {needed:.1f} um")
    if failed:
        print(f"count_cuts: FAIL, {failed} cuts over their usable tracks")
        return 1
    print("count_cuts: PASS, every cut within its usable tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
