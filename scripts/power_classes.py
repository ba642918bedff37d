# Virus power by cell class

import argparse
import collections
import json
import math
import os
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow" / "scripts"))
import cell_classes as rules  # noqa: E402

CLASSES = (
    "clock tree buffers",
    "clock gates",
    "registers",
    "hold buffers",
    "scan-path buffers",
    "port buffers and repeaters",
    "combinational logic",
    "fill, decap and tap",
    "tile instances",
)
CLOCK = ("clock tree buffers", "clock gates")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACRO_NOTE = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")


class Failure(Exception):
    pass


def say(text):
    print(f"power_classes: {text}", flush=True)


# Read the run's report
def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise Failure(f"{path} not found")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON ({error})")
    power = report.get("checks", {}).get("power")
    if power is None or power.get("status") not in ("pass", "fail", "open"):
        raise Failure(f"{path}: the power check did not run to a figure")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    if "power_virus" not in total:
        raise Failure(f"{path}: power is not from the power_virus workload ({total or 'no total item'})")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{path}: figure {key} missing")
    say(f"{run.name}: {report.get('top')} {total}")
    return report


# Read power/instances.tsv
def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        raise Failure(f"{path} not found")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError(f"{len(fields)} fields")
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) and value >= 0 for value in values):
                    raise ValueError("not a finite power")
            except ValueError as error:
                raise Failure(f"{path}:{number}: unparsed line ({error}): {line.strip()[:120]}")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], *values)
    say(f"{run.name}: {len(rows)} instances in {path.relative_to(run)}")
    return rows


# Give every instance of the database one class
def classify(block, label):
    found_by_net = {}
    classes = {}
    unattributed = []
    for seen, inst in enumerate(block.getInsts(), 1):
        if seen % 50000 == 0:
            say(f"{label}: {seen} instances classified")
        master = inst.getMaster()
        name = inst.getName().replace("\\", "")
        if master.isBlock():
            classes[name] = "tile instances"
            continue
        if master.getType() == "CORE_SPACER" or master.getType() == "CORE_WELLTAP" \
                or master.getType().startswith("ENDCAP"):
            classes[name] = "fill, decap and tap"
            continue
        if master.getName().startswith("ICG"):
            classes[name] = "clock gates"
            continue

        # Attribute by the names of the tools that added a cell
        kind = next((kind for pattern, kind in rules.INSERTED if pattern.match(inst.getName())), None)
        if kind is None:
            if not rules.SYNTHESIS_NAME.search(inst.getName()):
                unattributed.append(name)
                continue
            net = rules.output_net(inst)
            if rules.is_buffer(inst) and net is not None and net.getSigType() == "CLOCK":
                kind = "clock tree"
            elif rules.FLOP_MASTER.match(master.getName()):
                kind = "register"
            else:
                kind = "logic"

        # Count an added buffer that only feeds scan inputs as a scan-path buffer
        if kind == "hold buffer" or kind in rules.REPEATERS:
            net = rules.output_net(inst)
            ends = rules.endpoints(net, found_by_net) if net is not None else frozenset()
            if ends and ends <= rules.SCAN_ENDS:
                kind = "scan-path buffer"
        classes[name] = {
            "clock tree": "clock tree buffers",
            "register": "registers",
            "hold buffer": "hold buffers",
            "scan-path buffer": "scan-path buffers",
            "logic": "combinational logic",
        }.get(kind, "port buffers and repeaters")
    if unattributed:
        raise Failure(f"{label}: {len(unattributed)} cells match no class rule, "
                      f"for example {', '.join(unattributed[:5])}")
    return classes


def read_block(path, label):
    if not path.is_file():
        raise Failure(f"{path} not found")
    say(f"{label}: reading {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise Failure(f"{path} holds no block")
    return block


# Sum a run's power by class
def analyse(run, database, label):
    report = read_report(run)
    instances = read_instances(run)
    block = read_block(database, label)
    sys.setrecursionlimit(100000)
    classes = classify(block, label)

    # Require the same instances in the table and the database
    missing = [name for name in instances if name not in classes]
    extra = [name for name in classes if name not in instances]
    if missing or extra:
        raise Failure(f"{label}: {len(missing)} instances of instances.tsv are not in {database.name} "
                      f"(for example {missing[:3]}), {len(extra)} the other way (for example {extra[:3]})")

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        row = sums[classes[name]]
        row[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            row[index] += 1000 * value

    # Check the table against the run's own total
    figures = report["figures"]
    cells_mw = sum(row[4] for row in sums.values())
    expected = figures["power_mw"] - figures["macro_power_mw"]
    if abs(cells_mw - expected) > 0.005 * max(expected, 1e-9):
        raise Failure(f"{label}: instances.tsv adds up to {cells_mw:.3f} mW, the report to {expected:.3f} mW "
                      f"without macros")
    say(f"{label}: instances.tsv adds up to {cells_mw:.3f} mW, the report {expected:.3f} mW without macros")

    # Charge each tile instance its own run's power, as sign-off does
    tiles = sorted(name for name, kind in classes.items() if kind == "tile instances")
    tile_mw = 0.0
    if tiles:
        notes = " ".join(report["checks"]["power"].get("notes", []))
        match = MACRO_NOTE.search(notes)
        if match is None:
            raise Failure(f"{label}: {len(tiles)} tile instances, and no macro power in the power notes")
        tile_mw = figures["macro_power_mw"] / len(tiles)
        if abs(tile_mw - float(match.group(2))) > 0.01:
            raise Failure(f"{label}: macro_power_mw {figures['macro_power_mw']:.3f} over {len(tiles)} tiles "
                          f"is not the {match.group(2)} mW of the power notes")
        sums["tile instances"][4] = len(tiles) * tile_mw
    return {"report": report, "sums": sums, "tiles": tiles, "tile_mw": tile_mw, "block": block,
            "classes": classes, "instances": instances}


def print_table(title, sums, total_mw):
    say(title)
    print(f"  {'class':<28}{'cells':>9}{'internal':>10}{'switching':>11}{'leakage':>10}{'total mW':>10}{'share':>8}")
    for kind in CLASSES:
        count, internal, switching, leakage, total = sums.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        share = 100 * total / total_mw if total_mw else 0.0
        print(f"  {kind:<28}{count:>9,}{internal:>10.3f}{switching:>11.3f}{leakage:>10.3f}{total:>10.3f}{share:>7.1f}%")
    print(f"  {'total':<28}{sum(row[0] for row in sums.values()):>9,}{'':>41}{total_mw:>10.3f}", flush=True)


# Write each instance's class and box for the IR hot-spot script
def write_cells(path, result):
    block = result["block"]
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as stream:
        stream.write(f"# generated by scripts/power_classes.py from {block.getName()}\n")
        stream.write(f"# dbu {units}\n")
        stream.write(f"# die {die.xMin() / units} {die.yMin() / units} {die.xMax() / units} {die.yMax() / units}\n")
        stream.write("instance\tmaster\tclass\torient\tx0\ty0\tx1\ty1\ttotal_w\n")
        for inst in block.getInsts():
            name = inst.getName().replace("\\", "")
            box = inst.getBBox()
            power = result["instances"][name][4]
            if result["classes"][name] == "tile instances":
                power = result["tile_mw"] / 1000
            stream.write(f"{name}\t{inst.getMaster().getName()}\t{result['classes'][name]}\t{inst.getOrient()}\t"
                         f"{box.xMin() / units}\t{box.yMin() / units}\t{box.xMax() / units}\t{box.yMax() / units}\t"
                         f"{power:.6g}\n")
    say(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Virus power of a sign-off run by cell class")
    parser.add_argument("--run", required=True, help="sign-off run folder (power/instances.tsv, report.json)")
    parser.add_argument("--database", help="database of the run (default: RUN/layout/final.odb)")
    parser.add_argument("--tile-run", help="the tile's sign-off run, for the flat table")
    parser.add_argument("--tile-database", help="database of the tile run (default: TILE_RUN/layout/final.odb)")
    parser.add_argument("--cells-out", help="write each instance's class and box of --run to this file")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    database = Path(arguments.database) if arguments.database else run / "layout" / "final.odb"
    result = analyse(run, database, run.name)
    total_mw = result["report"]["figures"]["power_mw"]
    print_table(f"{run.name} ({result['report'].get('top')}), {total_mw:.3f} mW", result["sums"], total_mw)
    figures = result["report"]["figures"]
    say(f"{run.name}: the report's own groups: clock {figures.get('clock_power_mw', math.nan):.3f} mW, "
        f"sequential {figures.get('sequential_power_mw', math.nan):.3f} mW, "
        f"combinational {figures.get('combinational_power_mw', math.nan):.3f} mW, "
        f"macro {figures['macro_power_mw']:.3f} mW")
    if result["tiles"]:
        top_mw = total_mw - figures["macro_power_mw"]
        say(f"{run.name}: top cells {top_mw:.3f} mW, tiles {figures['macro_power_mw']:.3f} mW")
        for name in result["tiles"]:
            say(f"{run.name}: {name} {result['tile_mw']:.3f} mW (the tile's own run, the same for every instance)")
    if arguments.cells_out:
        write_cells(Path(arguments.cells_out), result)

    # Add the tiles' classes to the top's for the flat table
    if arguments.tile_run:
        tile_run = Path(arguments.tile_run)
        tile_database = Path(arguments.tile_database) if arguments.tile_database \
            else tile_run / "layout" / "final.odb"
        tile = analyse(tile_run, tile_database, tile_run.name)
        count = len(result["tiles"])
        if count == 0:
            raise Failure(f"{run.name} holds no tile instance")
        tile_total = tile["report"]["figures"]["power_mw"]
        if abs(tile_total - result["tile_mw"]) > 0.01:
            raise Failure(f"the block charges each tile {result['tile_mw']:.3f} mW, and {tile_run.name} "
                          f"reads {tile_total:.3f} mW")
        print_table(f"{tile_run.name} ({tile['report'].get('top')}), {tile_total:.3f} mW", tile["sums"], tile_total)
        flat = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for kind in CLASSES:
            if kind == "tile instances":
                continue
            for source, times in ((result["sums"], 1), (tile["sums"], count)):
                for index, value in enumerate(source.get(kind, [0, 0.0, 0.0, 0.0, 0.0])):
                    flat[kind][index] += times * value
        flat_mw = sum(row[4] for row in flat.values())
        print_table(f"flat: {run.name} top and {count} x {tile_run.name}, {flat_mw:.3f} mW", flat, flat_mw)
        clock = sum(flat[kind][4] for kind in CLOCK)
        say(f"flat: clock tree and gates {clock:.3f} mW ({100 * clock / flat_mw:.1f}%), "
            f"tiles {count * tile_total:.3f} mW, top {flat_mw - count * tile_total:.3f} mW")
    say("done")
    return 0


if __name__ == "__main__":
    try:
        code = main()
    except Failure as error:
        say(f"FAIL {error}")
        code = 1
    sys.stdout.flush()
    # Leave through os._exit, since openroad -python reports a SystemExit as a
    # traceback and exits 1 whatever the code
    os._exit(code)
