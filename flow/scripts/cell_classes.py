# Placed cells by class

import argparse
import collections
import os
import re
import sys

import odb

PHYSICAL = ("fill", "decap", "tap")
REPEATERS = ("repeater, port buffer", "repeater, repair_design", "repeater, repair_timing")
CLASSES = ("logic", "clock gate", "clock tree", "hold buffer") + REPEATERS + ("scan-path buffer",) + PHYSICAL

# Names that the tools and the flow scripts give to the cells they add. Every
# other cell must carry a synthesis name, or it is counted as unattributed.
INSERTED = [
    (re.compile(r"^(clkbuf_|clkload\d|delaybuf_\d|entry_clock_buffer_|table_clock_delay_|tile_clock_delay_|leaf_clock_delay_)"),
     "clock tree"),
    (re.compile(r"^hold(_delay_)?\d+$"), "hold buffer"),
    (re.compile(r"^(input|output)\d+$"), "repeater, port buffer"),
    (re.compile(r"^(place|wire|load_slew|max_length|max_cap|fanout)\d+$"), "repeater, repair_design"),
    (re.compile(r"^(rebuffer|clone|split)\d+$"), "repeater, repair_timing"),
    (re.compile(r"^scan_out_buffer_\d+$"), "scan-path buffer"),
]
SYNTHESIS_NAME = re.compile(r"^_\d+_$|[$.]")
HOLD_NAME = re.compile(r"^hold(_delay_)?\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP_MASTER = re.compile(r"^(SDF|DFF|ASYNC)")
SCAN_PORT = re.compile(r"^scan_(in|out)")
SCAN_ENDS = {"scan input", "scan port", "tile scan input"}


def read_block(path):
    print(f"cell_classes: reading {path}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def is_buffer(inst):
    return bool(BUFFER_MASTER.match(inst.getMaster().getName()))


def output_net(inst):
    return next((iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()), None)


def input_net(inst):
    return next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()), None)


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def trace_back(net):
    """The hold buffers between a pin and its first driver that is not a buffer, and that driver."""
    holds = 0
    while net is not None:
        source = driver(net)
        if source is None:
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            return holds, ("port", ports[0]) if ports else ("none", None)
        inst = source.getInst()
        if inst.getMaster().isBlock():
            return holds, ("tile", source.getMTerm().getName())
        if not is_buffer(inst):
            return holds, ("register" if FLOP_MASTER.match(inst.getMaster().getName()) else "logic", inst)
        holds += HOLD_NAME.match(inst.getName()) is not None
        net = input_net(inst)
    return holds, ("none", None)


def endpoints(net, found_by_net):
    """The kinds of pin that a net reaches through buffers and inverters."""
    key = net.getId()
    if key in found_by_net:
        return found_by_net[key]
    found_by_net[key] = frozenset()
    found = set()
    for bterm in net.getBTerms():
        found.add("scan port" if SCAN_PORT.match(bterm.getName()) else "output port")
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.isBlock():
            found.add("tile scan input" if SCAN_PORT.match(pin) else "tile input")
        elif is_buffer(inst) and output_net(inst) is not None:
            found |= endpoints(output_net(inst), found_by_net)
        elif FLOP_MASTER.match(master.getName()):
            found.add({"SI": "scan input", "SE": "scan enable"}.get(pin, "register"))
        else:
            found.add("logic")
    found_by_net[key] = frozenset(found)
    return found_by_net[key]


def bus(name):
    return re.sub(r"\[\d+\]", "", name)


def clock_root(inst):
    """The clock gate or port behind a flop's clock pin."""
    clock = inst.findITerm("CLK")
    net = clock.getNet() if clock is not None else None
    while net is not None:
        source = driver(net)
        if source is None:
            return "port"
        if source.getInst().getMaster().getName().startswith("ICG"):
            return source.getInst().getName()
        if not is_buffer(source.getInst()):
            return "none"
        net = input_net(source.getInst())
    return "none"


def classify(block, label):
    print(f"cell_classes: classifying {label} ({block.getName()})", flush=True)
    sys.setrecursionlimit(100000)
    found_by_net = {}
    result = {
        "counts": collections.Counter(), "scan origin": collections.Counter(),
        "hold path": collections.Counter(), "hold source": collections.Counter(),
        "tile holds": collections.Counter(), "scan links": collections.Counter(),
        "unattributed": [], "tiles": 0,
    }
    counts = result["counts"]
    for seen, inst in enumerate(block.getInsts(), 1):
        if seen % 50000 == 0:
            print(f"cell_classes: {label}: {seen} instances", flush=True)
        master = inst.getMaster()
        name = inst.getName()

        # Sort out tiles, physical cells and clock gates by master
        if master.isBlock():
            result["tiles"] += 1
            continue
        if master.getType() == "CORE_SPACER":
            counts["decap" if master.getName().startswith("DECAP") else "fill"] += 1
            continue
        if master.getType() == "CORE_WELLTAP" or master.getType().startswith("ENDCAP"):
            counts["tap"] += 1
            continue
        if master.getName().startswith("ICG"):
            counts["clock gate"] += 1
            continue

        # Attribute the rest by name
        kind = next((kind for pattern, kind in INSERTED if pattern.match(name)), None)
        if kind is None:
            if not SYNTHESIS_NAME.search(name):
                result["unattributed"].append(name)
                continue
            net = output_net(inst)
            kind = "clock tree" if is_buffer(inst) and net is not None and net.getSigType() == "CLOCK" else "logic"

        # Count an added buffer whose loads are all scan inputs as a scan-path buffer
        if kind == "hold buffer" or kind in REPEATERS:
            net = output_net(inst)
            ends = endpoints(net, found_by_net) if net is not None else frozenset()
            if ends and ends <= SCAN_ENDS:
                result["scan origin"][kind] += 1
                kind = "scan-path buffer"
            elif kind == "hold buffer":
                _, (origin, source) = trace_back(input_net(inst))
                if "tile input" in ends:
                    path = "into tile inputs"
                elif origin == "port":
                    path = "from input ports"
                elif origin == "tile":
                    path = "from tile outputs"
                elif "output port" in ends:
                    path = "to output ports"
                else:
                    path = "between registers"
                result["hold path"][path] += 1
                result["hold source"][bus(source) if origin == "port" else "registers and logic"] += 1
        elif kind == "scan-path buffer":
            result["scan origin"]["scan stitch"] += 1
        counts[kind] += 1

    # Follow every scan link back to the flop before it
    print(f"cell_classes: {label}: tracing scan links and tile inputs", flush=True)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    result["tile holds"][inst.getName()] += trace_back(iterm.getNet())[0]
            continue
        if not FLOP_MASTER.match(inst.getMaster().getName()) or inst.findITerm("SI") is None:
            continue
        net = inst.findITerm("SI").getNet()
        if net is None:
            continue
        holds, (origin, source) = trace_back(net)
        if origin == "register":
            link = "same clock gate" if clock_root(source) == clock_root(inst) else "across clock gates"
        else:
            link = f"from a {origin}"
        result["scan links"][(link, "links")] += 1
        result["scan links"][(link, "links with hold buffers")] += holds > 0
        result["scan links"][(link, "hold buffers")] += holds

    print(f"cell_classes: {label}: {seen} instances, {result['tiles']} tile instances, "
          f"{len(result['unattributed'])} unattributed", flush=True)
    return result


def table(title, columns, rows):
    width = max(len(str(row[0])) for row in rows)
    print(f"\n{title}")
    print("  " + " " * width + "".join(f"{column:>12}" for column in columns))
    for row in rows:
        print("  " + str(row[0]).ljust(width) + "".join(f"{value:>12,}" for value in row[1:]))


def main():
    parser = argparse.ArgumentParser(description="Count placed cells by class for the tile, the block top and flat")
    parser.add_argument("--tile", required=True, help="routed tile database")
    parser.add_argument("--block", required=True, help="routed block database")
    parser.add_argument("--planned", type=int, default=207000, help="planned placed cells, flat")
    arguments = parser.parse_args()

    tile = classify(read_block(arguments.tile), "tile")
    top = classify(read_block(arguments.block), "top")
    count = top["tiles"]
    if count == 0:
        print("cell_classes: FAIL no tile instance in the block", flush=True)
        return 1

    def levels(key, name):
        return (name, tile[key][name], top[key][name], count * tile[key][name] + top[key][name])

    # Classes by level, flat as the tiles and the top
    rows = [levels("counts", kind) for kind in CLASSES]
    placed = [sum(row[i] for row in rows if row[0] not in PHYSICAL) for i in (1, 2, 3)]
    rows.append(("placed, without physical cells", *placed))
    table(f"Cells by class ({count} tiles)", ("tile", "top", "flat"), rows)

    table("Scan-path buffers by origin", ("tile", "top", "flat"),
          [levels("scan origin", origin) for origin in REPEATERS + ("hold buffer", "scan stitch")])
    table("Hold buffers off the scan paths, by path", ("tile", "top", "flat"),
          [levels("hold path", path) for path in
           ("from input ports", "between registers", "into tile inputs", "from tile outputs", "to output ports")])
    sources = sorted(set(tile["hold source"]) | set(top["hold source"]),
                     key=lambda name: -(count * tile["hold source"][name] + top["hold source"][name]))
    table("Hold buffers off the scan paths, by source", ("tile", "top", "flat"),
          [levels("hold source", source) for source in sources])

    rows = []
    for link in ("same clock gate", "across clock gates", "from a port", "from a tile"):
        for item in ("links", "links with hold buffers", "hold buffers"):
            if tile["scan links"][(link, "links")] or top["scan links"][(link, "links")]:
                rows.append((f"{link}, {item}", tile["scan links"][(link, item)], top["scan links"][(link, item)]))
    table("Scan links", ("tile", "top"), rows)
    table("Hold buffers on the top's paths into each tile", ("buffers",),
          [(name, holds) for name, holds in sorted(top["tile holds"].items())])

    excess = placed[2] - arguments.planned
    print(f"\ncell_classes: flat {placed[2]:,} placed cells without physical cells, "
          f"{excess:+,} against the planned {arguments.planned:,}", flush=True)

    # Fail on any cell that no rule attributes
    failed = False
    for label, result in (("tile", tile), ("top", top)):
        if result["unattributed"]:
            failed = True
            print(f"cell_classes: FAIL {len(result['unattributed'])} {label} cells unattributed, "
                  f"for example {', '.join(result['unattributed'][:5])}", flush=True)
    print("cell_classes: " + ("FAIL" if failed else "done"), flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    # Leave through os._exit, since openroad -python reports a SystemExit as a
    # traceback and exits 1 whatever the code
    os._exit(code)
