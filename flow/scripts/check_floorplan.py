# Tile floorplan and scan check
#
# Usage: openroad -python -no_splash -exit flow/scripts/check_floorplan.py
#            --config flow/lmx_tile/config.mk FLOORPLAN.odb PLACED.odb

import argparse
import os
import re
import subprocess
import sys

import odb

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
PIN_LAYERS = {"M3", "M5"}
SUPPLY_LAYER = "M6"
TOP_LAYER = "M6"
CHAIN_SPREAD = 0.10

failures = []
passes = []


def report(ok, what, detail=""):
    line = f"{'PASS' if ok else 'FAIL'}  {what}" + (f": {detail}" if detail else "")
    print(line, flush=True)
    (passes if ok else failures).append(what)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return db, block


def flow_variable(config, name):
    result = subprocess.run(
        ["make", "-s", "-f", f"{flow_home()}/Makefile", f"DESIGN_CONFIG={config}", f"print-{name}"],
        capture_output=True, text=True)
    match = re.search(rf"^{name}\s*[:=]\s*(.*)$", result.stdout, re.M)
    if result.returncode != 0 or not match:
        sys.exit(f"check_floorplan: cannot read {name} from {config}\n{result.stderr}")
    return match.group(1).strip()


def flow_home():
    if "FLOW_HOME" not in os.environ:
        sys.exit("check_floorplan: FLOW_HOME is not set")
    return os.environ["FLOW_HOME"]


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def check_settings(config):
    print(f"check_floorplan: flow settings of {config}", flush=True)
    minimum = flow_variable(config, "MIN_ROUTING_LAYER")
    maximum = flow_variable(config, "MAX_ROUTING_LAYER")
    report(maximum == TOP_LAYER and minimum in {"M1", "M2"},
           "flow routing layers", f"{minimum} to {maximum}, wanted within M1 to {TOP_LAYER}")
    dont_use = flow_variable(config, "DONT_USE_CELLS").split()
    report("DFFHQx4*" in dont_use, "DFFHQx4 kept out of synthesis", " ".join(dont_use))


def check_utilization(block):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        cell_area += um(block, master.getWidth()) * um(block, master.getHeight())
    utilization = 100.0 * cell_area / core_area
    report(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
           "floorplan utilization",
           f"{utilization:.1f}% ({cell_area:.0f} of {core_area:.0f} um2), wanted "
           f"{TARGET_UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%")


def pin_edge(name):
    return "north" if name.startswith(("mem_req_", "mem_rsp_")) else "south"


def check_pins(block, label):
    die = block.getDieArea()
    wrong_edge, wrong_layer, unplaced = [], [], []
    positions = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = bterm.getBPins()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()}
            report(layers == {SUPPLY_LAYER}, f"{label}: {name} pins", f"on {sorted(layers)}")
            continue
        if not pins:
            unplaced.append(name)
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        edge = "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "other"
        if edge != pin_edge(name):
            wrong_edge.append(f"{name} ({edge})")
        if layer not in PIN_LAYERS:
            wrong_layer.append(f"{name} ({layer})")
        positions[name] = (box.xMin() + box.xMax()) / 2
    report(not unplaced, f"{label}: every port placed", ", ".join(unplaced[:8]))
    report(not wrong_edge, f"{label}: pins on their edges",
           f"{len(wrong_edge)} wrong: " + ", ".join(wrong_edge[:8]) if wrong_edge else "")
    report(not wrong_layer, f"{label}: pins on M3 and M5",
           f"{len(wrong_layer)} wrong: " + ", ".join(wrong_layer[:8]) if wrong_layer else "")

    # Ports in order from west to east
    for prefix, count, width in (("st_req_data", 16, 8), ("mem_rsp_data", 32, 16)):
        centres = []
        for port in range(count):
            xs = [positions.get(f"{prefix}[{width * port + bit}]") for bit in range(width)]
            if None in xs:
                break
            centres.append(sum(xs) / width)
        ordered = len(centres) == count and all(a < b for a, b in zip(centres, centres[1:]))
        report(ordered, f"{label}: {prefix} ports west to east")

    # Clock pin at the middle of the south edge
    if "clk" in positions:
        offset = um(block, positions["clk"] - (die.xMin() + die.xMax()) / 2)
        report(abs(offset) <= 1.0, f"{label}: clk at the middle of the south edge", f"{offset:+.2f} um")


def check_layers(block, label):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    stored = block.getMaxRoutingLayer()
    report(stored == top, f"{label}: routing layer setting",
           f"top routing level {stored}, wanted {top} ({TOP_LAYER})")
    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getTopLayer()
                else:
                    layer = box.getTechLayer()
                if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top:
                    above.add(layer.getName())
    report(not above, f"{label}: no supply metal above {TOP_LAYER}", ", ".join(sorted(above)))


def check_supplies(block, label):
    unconnected = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report(not unconnected, f"{label}: every supply pin on its supply net",
           f"{len(unconnected)} unconnected, for example {', '.join(unconnected[:4])}" if unconnected else "")


def driver_through_buffers(net):
    """The port or the first non-buffer pin that drives a net."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not re.match(r"^(BUF|HB)", inst.getMaster().getName()):
            return f"{inst.getName()}/{drivers[0].getMTerm().getName()}"
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def scan_sinks(net):
    """SI pins and scan_out ports that a net reaches through buffers."""
    sinks, nets, seen = [], [net], set()
    while nets:
        current = nets.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                sinks.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                sinks.append(inst)
            elif re.match(r"^(BUF|HB)", master):
                outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
                nets.append(outputs[0].getNet() if outputs else None)
    return sinks


def check_scan(block, label, stitched):
    scan, async_flops, plain, latches = [], [], [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name.startswith("SDF"):
            scan.append(inst)
        elif name.startswith("DFFASR"):
            async_flops.append(inst.getName())
        elif name.startswith("DFF"):
            plain.append(inst.getName())
        elif name.startswith(("DHL", "DLL")):
            latches.append(inst.getName())
    print(f"check_floorplan: {label}: {len(scan)} scan flops, {len(async_flops)} reset "
          f"synchroniser flops, {len(plain)} plain flops, {len(latches)} latches", flush=True)
    report(len(scan) > 0 and not plain and not latches, f"{label}: every flop a scan flop",
           ", ".join((plain + latches)[:8]))

    # Scan enable on every scan flop
    off_enable = [inst.getName() for inst in scan
                  if driver_through_buffers(inst.findITerm("SE").getNet()) != "scan_enable"]
    report(not off_enable, f"{label}: SE driven by scan_enable", ", ".join(off_enable[:8]))
    if not stitched:
        return

    # Chains from scan_in to scan_out
    lengths, broken = [], []
    reached = set()
    chain = 0
    while block.findBTerm(f"scan_in[{chain}]") is not None:
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        length = 0
        while True:
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                broken.append(f"chain {chain} after {length} flops ({len(sinks)} scan loads)")
                break
            sink = sinks[0]
            if isinstance(sink, odb.dbBTerm):
                if sink.getName() != f"scan_out[{chain}]":
                    broken.append(f"chain {chain} ends at {sink.getName()}")
                break
            if sink.getId() in reached:
                broken.append(f"chain {chain} loops at {sink.getName()}")
                break
            reached.add(sink.getId())
            length += 1
            net = sink.findITerm("QN").getNet()
        lengths.append(length)
        chain += 1
    report(chain > 0 and not broken, f"{label}: chains stitched from scan_in to scan_out",
           "; ".join(broken[:4]))
    report(len(reached) == len(scan), f"{label}: every scan flop on a chain",
           f"{len(reached)} of {len(scan)}")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report(spread <= CHAIN_SPREAD, f"{label}: chain lengths within 10%",
               f"{min(lengths)} to {max(lengths)}")


def main():
    parser = argparse.ArgumentParser(description="Tile floorplan and scan check")
    parser.add_argument("--config", required=True, help="the tile's config.mk")
    parser.add_argument("floorplan", help="database after the floorplan (2_floorplan.odb)")
    parser.add_argument("placed", help="database after placement (3_place.odb)")
    args = parser.parse_args()

    check_settings(args.config)

    print(f"check_floorplan: floorplan {args.floorplan}", flush=True)
    _, floorplan = load(args.floorplan)
    check_utilization(floorplan)
    check_pins(floorplan, "floorplan")
    check_layers(floorplan, "floorplan")
    check_scan(floorplan, "floorplan", stitched=False)

    print(f"check_floorplan: placed tile {args.placed}", flush=True)
    _, placed = load(args.placed)
    check_pins(placed, "placed")
    check_layers(placed, "placed")
    check_supplies(placed, "placed")
    check_scan(placed, "placed", stitched=True)

    print(f"{len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
