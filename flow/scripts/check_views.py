#!/usr/bin/env python3
# Hand-off views agreement check

import argparse
import fnmatch
import glob
import gzip
import hashlib
import json
import os
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT", "I": "INPUT", "O": "OUTPUT", "B": "INOUT"}
VIEWS = ("lef", "lib", "netlist", "sdc", "spef", "def", "gds", "bumps", "scan")

failures = []


def report(ok, what, detail=""):
    print(f"check_views: {'PASS' if ok else 'FAIL'}  {what}" + (f": {detail}" if detail else ""), flush=True)
    if not ok:
        failures.append(what)


def plain(name):
    return name.replace("\\", "").strip()


def sample(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def compare(label, expected, found, what="pins"):
    missing, extra = expected - found, found - expected
    detail = f"{len(found)} {what}"
    if missing:
        detail += f", missing {sample(missing)}"
    if extra:
        detail += f", extra {sample(extra)}"
    report(not missing and not extra, label, detail)


def compare_directions(label, reference, found):
    wrong = [f"{name} {found[name]} not {reference[name]}" for name in sorted(found)
             if name in reference and found[name] != reference[name]]
    report(not wrong, label, f"{len(wrong)} differ, " + ", ".join(wrong[:4]) if wrong else "")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Read the abstract's size, pins with their layers, and its shapes on each layer
def read_lef(path, design):
    macro, size, origin, pins, shapes = None, None, (0.0, 0.0), {}, {}
    pin, layer = None, None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != design:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "INPUT", "use": "SIGNAL", "layers": set()}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if pin:
                    pins[pin]["layers"].add(layer)
            elif words[0] == "RECT" and layer:
                box = [float(value) for value in words[1:5]]
                shapes.setdefault(layer, []).append((pin, box))
            elif pin and words[:2] == ["END", pin]:
                pin = None
    return size, origin, pins, shapes


# Read a Liberty file's library, conditions, cell and pins, and a digest of its tables
def read_liberty(path):
    library, cells, nominal, pins = None, [], {}, {}
    pin = None
    tables = hashlib.sha1()
    with open_text(path) as lib:
        for line in lib:
            if "values" in line or line.lstrip().startswith('"'):
                tables.update(line.strip().encode())
            match = re.match(r'\s*(library|cell|pin|pg_pin|bus)\s*\(\s*"?([^")]*)"?\s*\)', line)
            if match:
                kind, name = match.groups()
                if kind == "library":
                    library = name
                elif kind == "cell":
                    cells.append(name)
                elif kind in ("pin", "pg_pin"):
                    pin = name
                    pins[name] = None
                else:
                    pin = None
                continue
            match = re.match(r"\s*(nom_voltage|nom_temperature|nom_process)\s*:\s*([-\d.]+)", line)
            if match:
                nominal[match.group(1)] = float(match.group(2))
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and pin and pins[pin] is None:
                pins[pin] = DIRECTIONS.get(match.group(1), match.group(1))
    return library, cells, nominal, pins, tables.hexdigest()


# Read the ports, nets and instances of the design's module
def read_netlist(path, design):
    ports, nets, instances = {}, set(), set()
    module = None
    text = open_text(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module"):
            module = statement.split()[1].split("(")[0]
            continue
        if module != design:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout", "wire"):
            bits = None
            rest = words[1:]
            if rest and rest[0].startswith("["):
                msb, lsb = (int(value) for value in re.findall(r"-?\d+", rest[0]))
                bits = range(min(msb, lsb), max(msb, lsb) + 1)
                rest = rest[1:]
            for name in " ".join(rest).split(","):
                name = plain(name)
                names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                nets.update(names)
                if words[0] != "wire":
                    for item in names:
                        ports[item] = words[0].upper()
        elif words[0] == "assign":
            continue
        elif len(words) >= 2:
            instances.add(plain(words[1].split("(")[0]))
    return ports, nets, instances


# Read the design, clocks and object references of an SDC
def read_sdc(path):
    text = open(path).read()
    current = re.findall(r"^\s*current_design\s+(\S+)", text, re.M)
    clocks = set(re.findall(r"create(?:_generated)?_clock\s+[^\n]*?-name\s+(\S+)", text))
    references = {"ports": set(), "pins": set(), "cells": set(), "clocks": set()}
    for kind, body in re.findall(r"\[get_(ports|pins|cells|clocks)\s+(\{[^}]*\}|[^\]\s]+)", text):
        for name in body.strip("{}").split():
            if not name.startswith("-"):
                references[kind].add(plain(name))
    return current, clocks, references


def matches(pattern, names):
    if any(character in pattern for character in "*?"):
        return bool(fnmatch.filter(names, pattern))
    return pattern in names


# Read the design, ports, nets and instances of a SPEF
def read_spef(path):
    design, names, ports, nets, instances = None, {}, {}, set(), set()
    section = None
    with open_text(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "net"
                key = line.split()[1]
                nets.add(plain(names.get(key, key)))
            elif line.startswith("*I ") and section == "net":
                reference = line.split()[1].rsplit(":", 1)[0]
                instances.add(plain(names.get(reference, reference)))
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "ports" and line.strip() and not line.startswith("*"):
                words = line.split()
                ports[plain(names.get(words[0], words[0]))] = DIRECTIONS.get(words[1], words[1])
            elif section == "ports" and line.startswith("*") and line.split()[1:2] in (["I"], ["O"], ["B"]):
                words = line.split()
                ports[plain(names.get(words[0], words[0]))] = DIRECTIONS[words[1]]
    return design, ports, nets, instances


# Read the design, die area, pins with their layers, and components with their masters of a DEF
def read_def(path):
    design, units, die, pins, components, layers = None, 1000.0, None, {}, {}, {}
    section, current = None, None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and design is None:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components[plain(words[1])] = words[2]
            elif section == "PINS" and words[0] == "-":
                name = plain(words[1])
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                pins[name] = direction.group(1) if direction else None
                layers[name] = set(re.findall(r"\+ LAYER (\S+)", line))
                current = name
            elif section == "PINS" and current:
                if pins.get(current) is None and "+ DIRECTION" in line:
                    pins[current] = re.search(r"\+ DIRECTION (\w+)", line).group(1)
                layers[current].update(re.findall(r"\+ LAYER (\S+)", line))
    return design, die, pins, components, layers


# Read the rail and centre of every bump, one to a line
def read_bumps(path, rails):
    bumps, unparsed = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            words = [word for word in re.split(r"[,\s]+", text) if word]
            numbers = []
            for word in words:
                try:
                    numbers.append(float(word))
                except ValueError:
                    pass
            rail = [word for word in words if word in rails]
            if len(numbers) >= 2 and len(rail) == 1:
                bumps.append((rail[0], numbers[-2], numbers[-1]))
            elif not bumps and not numbers:
                continue
            else:
                unparsed.append(f"line {number}: {text}")
    return bumps, unparsed


def kit_nominal(kit_dir, corner):
    found = sorted(glob.glob(os.path.join(kit_dir, f"asap7sc7p5t_SEQ_*_{corner}_*.lib*")))
    if not found:
        return None, None
    _, _, nominal, _, _ = read_liberty(found[0])
    return os.path.basename(found[0]), nominal


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views of a level agree")
    parser.add_argument("views", nargs="?", default="build/lmx_fabric/views", help="views folder")
    parser.add_argument("--design", default="lmx_fabric")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], help="modes that have their own SDC")
    parser.add_argument("--bands", help="floorplan.json whose M7 bands the abstract must leave open")
    parser.add_argument("--kit-libs", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lib/NLDM"),
                        help="the kit's Liberty folder, whose nominal conditions name each corner")
    parser.add_argument("--without", nargs="+", default=[], choices=[view for view in VIEWS if view != "lef"],
                        help="views that the level does not have (the tile has no bump map)")
    args = parser.parse_args()

    design, folder = args.design, args.views
    print(f"check_views: {design} views in {folder}", flush=True)
    if not os.path.isdir(folder):
        report(False, "views folder", f"no folder {folder}")
        sys.exit(1)

    # Find every view
    def find(pattern):
        return sorted(path for path in glob.glob(os.path.join(folder, pattern)) if ".bloated." not in path)

    files = {
        "lef": find(f"{design}.lef"),
        "lib": [path for corner in args.corners for path in find(f"{design}_{corner}.lib")],
        "netlist": find(f"{design}.v") + find(f"{design}_*.v"),
        "sdc": find(f"{design}.sdc") + find(f"{design}_*.sdc"),
        "spef": find(f"{design}.spef") + find(f"{design}_*.spef"),
        "def": find(f"{design}.def") + find(f"{design}.def.gz"),
        "gds": find(f"{design}.gds") + find(f"{design}.gds.gz"),
        "bumps": find(f"{design}_bumps.*"),
        "scan": find(f"{design}_scan_chains.json"),
    }
    missing = []
    for view in VIEWS:
        if view in args.without:
            print(f"check_views: {view} is not a view of this level (--without)", flush=True)
            files[view] = []
            continue
        if view == "lib":
            missing += [f"{design}_{corner}.lib" for corner in args.corners if not find(f"{design}_{corner}.lib")]
        elif view == "sdc":
            missing += [f"{design}_{mode}.sdc" for mode in args.modes if not find(f"{design}_{mode}.sdc")]
        elif view == "spef" and not find(f"{design}.spef"):
            missing += [f"{design}_{corner}.spef" for corner in args.corners if not find(f"{design}_{corner}.spef")]
        elif not files[view]:
            missing.append(view)
        print(f"check_views: {view}: " + (", ".join(os.path.basename(path) for path in files[view]) or "none"),
              flush=True)
    report(not missing, "every view present", "missing " + ", ".join(missing) if missing else "")
    if not files["lef"]:
        print("check_views: FAIL, no abstract to compare the views with")
        sys.exit(1)

    # Check the abstract
    size, origin, lef_pins, lef_shapes = read_lef(files["lef"][0], design)
    report(size is not None and lef_pins, f"abstract of {design}",
           f"SIZE {size[0]} BY {size[1]}, {len(lef_pins)} pins" if size else "no MACRO with a SIZE")
    if size is None:
        sys.exit(1)
    supplies = {name for name, pin in lef_pins.items() if pin["use"] in SUPPLY_USES}
    signals = {name: pin["direction"] for name, pin in lef_pins.items() if name not in supplies}
    print(f"check_views: abstract has {len(signals)} signal pins and supplies {', '.join(sorted(supplies))}",
          flush=True)
    layer_counts = {}
    for name in signals:
        for layer in lef_pins[name]["layers"]:
            layer_counts[layer] = layer_counts.get(layer, 0) + 1
    bare = [name for name, pin in lef_pins.items() if not pin["layers"]]
    report(not bare, "every abstract pin has a layer",
           ", ".join(f"{count} on {layer}" for layer, count in sorted(layer_counts.items())) +
           (f", none on {sample(bare)}" if bare else ""))

    # Check that the abstract leaves the reserved M7 bands open
    if args.bands:
        bands = json.load(open(args.bands))["bands"]
        inside = [f"{pin or 'OBS'} {box[0]:.3f}..{box[2]:.3f}" for pin, box in lef_shapes.get("M7", [])
                  if any(box[0] < east - 0.0005 and box[2] > west + 0.0005 for west, east in bands)]
        report(bands and not inside, f"no M7 shape of the abstract in the {len(bands)} reserved bands",
               f"{len(lef_shapes.get('M7', []))} M7 shapes" + (f", {len(inside)} in a band, {sample(inside)}"
                                                                 if inside else ""))

    # Check the Liberty of each corner
    digests = {}
    for path in files["lib"]:
        corner = os.path.basename(path)[len(design) + 1:-len(".lib")]
        library, cells, nominal, pins, digests[corner] = read_liberty(path)
        report(library == f"{design}_{corner}" and cells == [design], f"{corner} library and cell names",
               f"library {library}, cells {', '.join(cells)}")
        kit_file, kit = kit_nominal(args.kit_libs, corner)
        if kit is None:
            report(False, f"{corner} nominal conditions", f"no kit library of {corner} in {args.kit_libs}")
        else:
            keys = ("nom_process", "nom_voltage", "nom_temperature")
            report(all(key in nominal and abs(nominal[key] - kit.get(key, -1e9)) < 1e-6 for key in keys),
                   f"{corner} nominal conditions match the kit's {corner} library",
                   ", ".join(f"{key} {nominal.get(key)} (kit {kit.get(key)})" for key in keys) + f", {kit_file}")
        compare(f"{corner} pins against the abstract", set(lef_pins), set(pins))
        compare_directions(f"{corner} pin directions", signals, pins)
    stray = [path for path in find(f"{design}_*.lib")
             if os.path.basename(path)[len(design) + 1:-len(".lib")] not in args.corners]
    report(not stray, "no Liberty of another corner", ", ".join(os.path.basename(path) for path in stray))

    # A model written with several corners loaded carries the slow delays at every corner
    same = [f"{a} and {b}" for index, a in enumerate(sorted(digests)) for b in sorted(digests)[index + 1:]
            if digests[a] == digests[b]]
    if len(digests) > 1:
        report(not same, "every corner's Liberty has its own tables", "the same in " + ", ".join(same) if same else "")

    # Check the netlists
    netlists = {}
    netlist_instances, netlist_nets = set(), set()
    for path in files["netlist"]:
        name = os.path.basename(path)
        ports, nets, instances = read_netlist(path, design)
        print(f"check_views: {name}: {len(ports)} ports, {len(nets)} nets, {len(instances)} instances", flush=True)
        signal_ports = {port: direction for port, direction in ports.items() if port not in supplies}
        compare(f"{name} ports against the abstract's signal pins", set(signals), set(signal_ports), "ports")
        compare_directions(f"{name} port directions", signals, signal_ports)
        netlists[name] = instances
        netlist_instances |= instances
        netlist_nets |= nets

    # Check the constraints
    stray = [path for path in find(f"{design}_*.sdc")
             if os.path.basename(path)[len(design) + 1:-len(".sdc")] not in args.modes]
    report(not stray, "no SDC of another mode", ", ".join(os.path.basename(path) for path in stray))
    for path in files["sdc"]:
        name = os.path.basename(path)
        current, clocks, references = read_sdc(path)
        report(current == [design], f"{name} current_design", " ".join(current) or "none")
        unknown_ports = [port for port in references["ports"] if not matches(port, lef_pins)]
        report(references["ports"] and not unknown_ports, f"{name} port references",
               f"{len(references['ports'])} ports named" +
               (f", unknown {sample(unknown_ports)}" if unknown_ports else ""))
        unknown_clocks = [clock for clock in references["clocks"] if not matches(clock, clocks)]
        report(clocks and not unknown_clocks, f"{name} clock references",
               f"clocks {', '.join(sorted(clocks))}" + (f", unknown {sample(unknown_clocks)}" if unknown_clocks else ""))
        if files["netlist"]:
            named = {pin.rsplit("/", 1)[0] for pin in references["pins"]} | references["cells"]
            unknown = [inst for inst in named if not matches(inst, netlist_instances)]
            report(not unknown, f"{name} pin and cell references against the netlist",
                   f"{len(named)} instances named" + (f", unknown {sample(unknown)}" if unknown else ""))

    # Check the parasitics
    for path in files["spef"]:
        name = os.path.basename(path)
        base = name[:-len(".spef")]
        if base != design:
            corner = base[len(design) + 1:]
            report(corner in args.corners, f"{name} corner", corner)
        spef_design, ports, nets, instances = read_spef(path)
        print(f"check_views: {name}: {len(ports)} ports, {len(nets)} nets, {len(instances)} instances", flush=True)
        report(spef_design == design, f"{name} design name", str(spef_design))
        compare(f"{name} ports against the abstract's signal pins", set(signals), set(ports), "ports")
        compare_directions(f"{name} port directions", signals, ports)
        if files["netlist"]:
            stray_nets = nets - netlist_nets
            report(not stray_nets, f"{name} nets in the netlist",
                   f"{len(stray_nets)} not, {sample(stray_nets)}" if stray_nets else "")
            stray_instances = instances - netlist_instances
            report(not stray_instances, f"{name} instances in the netlist",
                   f"{len(stray_instances)} not, {sample(stray_instances)}" if stray_instances else "")
    if files["spef"] and all(os.path.basename(path) == f"{design}.spef" for path in files["spef"]):
        print("check_views: one SPEF serves every corner", flush=True)

    # Check the layout's die and pins
    die = (origin[0], origin[1], origin[0] + size[0], origin[1] + size[1])
    masters = {}
    for path in files["def"]:
        name = os.path.basename(path)
        def_design, def_die, pins, components, pin_layers = read_def(path)
        report(def_design == design, f"{name} design name", str(def_design))
        report(def_die is not None and all(abs(a - b) < 0.0005 for a, b in zip(def_die, die)),
               f"{name} DIEAREA against the abstract's SIZE", f"{def_die} against {die}")
        compare(f"{name} pins against the abstract", set(lef_pins), set(pins))
        compare_directions(f"{name} pin directions", signals, pins)
        moved = [f"{pin} {'/'.join(sorted(pin_layers[pin]))} not {'/'.join(sorted(lef_pins[pin]['layers']))}"
                 for pin in sorted(signals) if pin in pin_layers and pin_layers[pin] != lef_pins[pin]["layers"]]
        report(not moved, f"{name} pin layers against the abstract", f"{len(moved)} differ, {sample(moved)}"
               if moved else "")
        placed = set(components)
        for netlist, instances in netlists.items():
            unplaced = instances - placed
            report(not unplaced, f"{name} components against {netlist}",
                   f"{len(placed)} components, {len(placed - instances)} not in the netlist" +
                   (f", {len(unplaced)} netlist instances missing, {sample(unplaced)}" if unplaced else ""))
            if netlist == f"{design}_physical.v":
                report(not placed - instances, f"every {name} component in {netlist}",
                       f"{len(placed - instances)} not, {sample(placed - instances)}" if placed - instances else "")
        for master in components.values():
            masters[master] = masters.get(master, 0) + 1
    for path in files["gds"]:
        name = os.path.basename(path)
        try:
            import klayout.db
        except ImportError:
            report(False, f"{name} top cell", "klayout.db cannot be imported")
            continue
        layout = klayout.db.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        report(tops == [design], f"{name} top cell", ", ".join(tops))
        if tops == [design]:
            box = layout.top_cell().dbbox()
            inside = box.left >= die[0] - 0.001 and box.bottom >= die[1] - 0.001 and \
                box.right <= die[2] + 0.001 and box.top <= die[3] + 0.001
            report(inside, f"{name} shapes within the die", f"{box}")

            # Count the placed cells and check that each has its layout
            placed = {}
            for instance in layout.top_cell().each_inst():
                placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
            if masters:
                wrong = [f"{master} {placed.get(master, 0)} not {count}" for master, count in sorted(masters.items())
                         if placed.get(master, 0) != count]
                report(not wrong, f"{name} cell instances against the DEF's components",
                       f"{sum(masters.values())} components of {len(masters)} masters" +
                       (f", {len(wrong)} differ, {sample(wrong)}" if wrong else ""))
            drawn = [cell for cell in placed if not masters or cell in masters]
            empty = [cell for cell in drawn if layout.cell(cell).bbox().empty()]
            report(drawn and not empty, f"{name} placed cells drawn",
                   f"{len(drawn)} cells" + (f", empty {sample(empty)}" if empty else ""))

    # Check the bump map
    for path in files["bumps"]:
        name = os.path.basename(path)
        bumps, unparsed = read_bumps(path, supplies)
        report(not unparsed and bumps, f"{name} read", f"{len(bumps)} bumps" +
               (f", unparsed {'; '.join(unparsed[:3])}" if unparsed else ""))
        outside = [f"{rail} ({x}, {y})" for rail, x, y in bumps
                   if not (die[0] <= x <= die[2] and die[1] <= y <= die[3])]
        report(not outside, f"{name} bumps within the die", ", ".join(outside[:4]))
        rails = {rail for rail, _, _ in bumps}
        compare(f"{name} rails against the abstract's supply pins", supplies, rails, "rails")
        places = [(x, y) for _, x, y in bumps]
        report(len(set(places)) == len(places), f"{name} one bump at each place",
               f"{len(places) - len(set(places))} repeated")

    # Check the scan chain description
    for path in files["scan"]:
        name = os.path.basename(path)
        try:
            chains = json.load(open(path))
        except ValueError as error:
            report(False, f"{name} read", str(error))
            continue
        report(chains.get("design") == design and "generated" in chains, f"{name} design and header",
               str(chains.get("design")))
        scan_ins = {pin for pin in signals if re.fullmatch(r"scan_in\[\d+\]", pin)}
        listed_in = {chain["scan_in"] for chain in chains.get("chains", [])}
        listed_out = {chain["scan_out"] for chain in chains.get("chains", [])}
        compare(f"{name} scan_in ports against the abstract", scan_ins, listed_in, "ports")
        compare(f"{name} scan_out ports against the abstract",
                {pin for pin in signals if re.fullmatch(r"scan_out\[\d+\]", pin)}, listed_out, "ports")
        wrong = [pin for pin in listed_in if signals.get(pin) != "INPUT"] + \
            [pin for pin in listed_out if signals.get(pin) != "OUTPUT"]
        report(not wrong and signals.get("scan_enable") == "INPUT", f"{name} scan port directions",
               ", ".join(wrong[:4]))

    print(f"check_views: {'FAIL' if failures else 'PASS'}, {len(failures)} checks failed", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
