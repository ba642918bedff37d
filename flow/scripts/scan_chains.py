# Scan chain description

import argparse
import json
import os
import re
import subprocess
import sys

import odb

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
ASYNC_FLOP = re.compile(r"^DFFASR")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
DESIGNS = {"tile": "lmx_tile", "block": "lmx_fabric"}
DEFAULT_DB = {
    "tile": "build/lmx_tile/results/asap7/lmx_tile/eco/6_final.odb",
    "block": "build/lmx_fabric/results/asap7/lmx_fabric/eco/6_final.odb",
}

failures = []


def report(ok, what, detail=""):
    print(f"scan_chains: {'PASS' if ok else 'FAIL'}  {what}" + (f": {detail}" if detail else ""), flush=True)
    if not ok:
        failures.append(what)


def plain(name):
    return name.replace("\\", "")


def master_name(iterm):
    return iterm.getInst().getMaster().getName()


def is_passing(inst):
    name = inst.getMaster().getName()
    return bool(BUFFER.match(name) or INVERTER.match(name))


def cell_input(inst):
    return inst.findITerm("A")


def cell_output(inst):
    return inst.findITerm("Y")


def source(net):
    """The port or cell pin behind a net, through buffers and inverters, and the inversions on the way."""
    inversions = 0
    for _ in range(256):
        if net is None:
            return None, inversions
        for bterm in net.getBTerms():
            if bterm.getIoType() in ("INPUT", "INOUT"):
                return bterm, inversions
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None, inversions
        inst = drivers[0].getInst()
        if not is_passing(inst):
            return drivers[0], inversions
        if INVERTER.match(inst.getMaster().getName()):
            inversions += 1
        net = cell_input(inst).getNet()
    return None, inversions


def loads(net):
    """Every port and cell pin that a net reaches through buffers and inverters, with its inversions."""
    found, pending, seen = [], [(net, 0)], set()
    while pending:
        current, inversions = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append((bterm, inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_passing(inst):
                step = 1 if INVERTER.match(inst.getMaster().getName()) else 0
                pending.append((cell_output(inst).getNet(), inversions + step))
            else:
                found.append((iterm, inversions))
    return found


def describe(end):
    if end is None:
        return "nothing"
    if isinstance(end, odb.dbBTerm):
        return f"port {end.getName()}"
    return f"{plain(end.getInst().getName())}/{end.getMTerm().getName()}"


def is_tile(inst):
    return inst.getMaster().getType() == "BLOCK"


# Trace clock pins back to their gates and port
class ClockTracer:
    def __init__(self):
        self.cache = {}

    def trace(self, net):
        """Return (port, gate names from the pin up, error)."""
        if net is None:
            return None, [], "unconnected"
        if net.getId() in self.cache:
            return self.cache[net.getId()]
        end, _ = source(net)
        if isinstance(end, odb.dbBTerm):
            result = (end.getName(), [], None)
        elif end is not None and CLOCK_GATE.match(master_name(end)):
            inst = end.getInst()
            port, gates, error = self.trace(inst.findITerm("CLK").getNet())
            result = (port, [plain(inst.getName())] + gates, error)
        else:
            result = (None, [], f"driven by {describe(end)}")
        self.cache[net.getId()] = result
        return result


def load_block(args, design):
    if args.netlist:
        import openroad

        tech = openroad.Tech()
        for lef in args.lef:
            tech.readLef(lef)
        session = openroad.Design(tech)
        session.readVerilog(args.netlist)
        session.link(design)
        block = session.getBlock()
        load_block.keep = (tech, session)
    else:
        db = odb.dbDatabase.create()
        odb.read_db(db, args.db)
        chip = db.getChip()
        block = chip.getBlock() if chip else None
        # Keep the database alive while the block is in use
        load_block.keep = db
    if block is None or block.getName() != design:
        sys.exit(f"scan_chains: {args.netlist or args.db} holds no {design}")
    return block


def commit():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    head = result.stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    return head + (" with uncommitted changes" if dirty else "")


def scan_ports(block, kind):
    ports = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(rf"{kind}\[(\d+)\]", bterm.getName())
        if match:
            ports[int(match.group(1))] = bterm
    return ports


def check_flops(block, clocks):
    scan, excluded, other = [], [], []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if SCAN_FLOP.match(name):
            scan.append(inst)
        elif ASYNC_FLOP.match(name):
            excluded.append(inst)
        elif FLOP.match(name):
            other.append(inst)
    print(f"scan_chains: {len(scan)} scan flops, {len(excluded)} asynchronous-reset flops, "
          f"{len(other)} other flops or latches", flush=True)
    report(scan and not other, "every flop a scan flop but the reset synchronisers",
           ", ".join(plain(inst.getName()) for inst in other[:6]))

    # Check the scan enable of every scan flop
    off = []
    for inst in scan:
        end, inversions = source(inst.findITerm("SE").getNet())
        if not isinstance(end, odb.dbBTerm) or end.getName() != "scan_enable" or inversions % 2:
            off.append(f"{plain(inst.getName())} ({describe(end)})")
    report(not off, "SE of every scan flop driven by scan_enable",
           f"{len(off)} not, " + ", ".join(off[:4]) if off else "")

    # Find each flop's clock and clock gate
    domains, unclocked = {}, []
    for inst in scan:
        port, gates, error = clocks.trace(inst.findITerm("CLK").getNet())
        if error or port is None:
            unclocked.append(f"{plain(inst.getName())} ({error})")
        domains[inst.getId()] = (port, gates[0] if gates else None)
    report(not unclocked, "every scan flop clocked from a port", ", ".join(unclocked[:4]))
    return scan, excluded, domains


def gating_facts(block, clocks, domains):
    gates = [inst for inst in block.getInsts() if CLOCK_GATE.match(inst.getMaster().getName())]
    depths, test_enable_off, unclocked = {}, [], []
    for inst in gates:
        port, upstream, error = clocks.trace(inst.findITerm("CLK").getNet())
        if error or port is None:
            unclocked.append(f"{plain(inst.getName())} ({error})")
        depth = len(upstream) + 1
        depths[depth] = depths.get(depth, 0) + 1
        end, inversions = source(inst.findITerm("SE").getNet())
        if not isinstance(end, odb.dbBTerm) or end.getName() != "scan_enable" or inversions % 2:
            test_enable_off.append(f"{plain(inst.getName())} ({describe(end)})")
    gated = sum(1 for _, gate in domains.values() if gate)
    used = {gate for _, gate in domains.values() if gate}
    print(f"scan_chains: {len(gates)} clock gates, {gated} gated scan flops, "
          f"{len(domains) - gated} on a free clock", flush=True)
    report(gates and not unclocked, "every clock gate clocked from a port",
           ", ".join(unclocked[:4]) if gates else "no clock gates")
    report(not test_enable_off, "test enable (SE) of every clock gate driven by scan_enable",
           f"{len(test_enable_off)} not, " + ", ".join(test_enable_off[:4]) if test_enable_off else "")
    return {
        "clock_gates": len(gates),
        "clock_gates_by_depth": {str(depth): count for depth, count in sorted(depths.items())},
        "clock_gates_without_scan_flops": len(gates) - len(used),
        "gated_scan_flops": gated,
        "free_clock_scan_flops": len(domains) - gated,
        "test_enable": "scan_enable" if not test_enable_off else "not scan_enable on " + str(len(test_enable_off)),
    }


def trace_chains(block, domains, tile_chains, clocks):
    ins, outs = scan_ports(block, "scan_in"), scan_ports(block, "scan_out")
    report(ins and sorted(ins) == sorted(outs) == list(range(len(ins))), "scan_in and scan_out ports paired",
           f"{len(ins)} scan_in, {len(outs)} scan_out")
    chains, reached = [], set()
    for index in sorted(ins):
        flops, segments, inversions = [], [], 0
        broken = None
        net = ins[index].getNet()
        while broken is None:
            ends = [(end, step) for end, step in loads(net)
                    if (isinstance(end, odb.dbBTerm) and end.getName().startswith("scan_out"))
                    or (not isinstance(end, odb.dbBTerm)
                        and ((SCAN_FLOP.match(master_name(end)) and end.getMTerm().getName() == "SI")
                             or (is_tile(end.getInst()) and end.getMTerm().getName().startswith("scan_in"))))]
            after = f"after {len(flops)} flops" + (f" ({flops[-1]['instance']})" if flops else "")
            if len(ends) != 1:
                broken = f"{len(ends)} scan loads {after}"
                break
            end, step = ends[0]
            inversions += step
            if isinstance(end, odb.dbBTerm):
                if end.getName() != f"scan_out[{index}]":
                    broken = f"reaches {end.getName()} {after}"
                break
            inst = end.getInst()
            key = (inst.getId(), end.getMTerm().getName()) if is_tile(inst) else inst.getId()
            if key in reached:
                broken = f"reaches {describe(end)} a second time {after}"
                break
            reached.add(key)
            if is_tile(inst):
                tile_chain = int(re.search(r"\[(\d+)\]", end.getMTerm().getName()).group(1))
                part = tile_chains[tile_chain]
                port, _, error = clocks.trace(inst.findITerm("clk").getNet())
                if error or port is None:
                    broken = f"reaches {plain(inst.getName())}, whose clk pin is {error}"
                    break
                for flop in part["flops"]:
                    gate = flop["clock_gate"]
                    flops.append({"instance": f"{plain(inst.getName())}/{flop['instance']}",
                                  "clock": port if flop["clock"] == "clk" else f"{port} ({flop['clock']})",
                                  "clock_gate": f"{plain(inst.getName())}/{gate}" if gate else None})
                segments.append({"part": f"{plain(inst.getName())} chain {tile_chain}", "flops": part["length"]})
                inversions += 0 if part["inverting"] is False else 1
                net = inst.findITerm(f"scan_out[{tile_chain}]").getNet()
                continue
            port, gate = domains[inst.getId()]
            flops.append({"instance": plain(inst.getName()), "clock": port, "clock_gate": gate})
            if segments and segments[-1]["part"] == "top":
                segments[-1]["flops"] += 1
            else:
                segments.append({"part": "top", "flops": 1})
            inversions += 1
            net = inst.findITerm("QN").getNet()
        clocks_used = sorted({str(flop["clock"]) for flop in flops})
        gates = [flop["clock_gate"] for flop in flops]
        chain = {
            "chain": index,
            "scan_in": ins[index].getName(),
            "scan_out": f"scan_out[{index}]",
            "clock": clocks_used[0] if len(clocks_used) == 1 else clocks_used,
            "length": len(flops),
            "inverting": inversions % 2 == 1,
            "clock_gate_changes": sum(1 for a, b in zip(gates, gates[1:]) if a != b),
            "broken": broken,
            "flops": flops,
        }
        if tile_chains is not None:
            chain["segments"] = segments
        print(f"scan_chains: chain {index} from {chain['scan_in']} to {chain['scan_out']}: {len(flops)} flops "
              f"on {', '.join(clocks_used) or 'no clock'}" + (f", broken: {broken}" if broken else ""), flush=True)
        chains.append(chain)
    return chains, reached


def main():
    parser = argparse.ArgumentParser(description="Write and check the scan chain description of a level")
    parser.add_argument("--level", choices=sorted(DESIGNS), required=True)
    parser.add_argument("--db", help="database of the level (default: the landed 6_final.odb)")
    parser.add_argument("--netlist", help="gate netlist of the level, read in place of a database")
    parser.add_argument("--lef", action="append", default=None,
                        help="LEF to read with --netlist (default: the kit's technology and cell LEFs, "
                             "and the tile abstract for the block)")
    parser.add_argument("--tile-lef", default="build/lmx_fabric/tile/lmx_tile.lef")
    parser.add_argument("--tile-chains", default="build/scan_chains/lmx_tile_scan_chains.json",
                        help="the tile's description, which the block's chains run through")
    parser.add_argument("--balance", type=float, default=0.10,
                        help="longest less shortest chain of one clock, as a share of the longest")
    parser.add_argument("--out", help="description to write (default: build/scan_chains/DESIGN_scan_chains.json)")
    args = parser.parse_args()

    design = DESIGNS[args.level]
    if not args.netlist and not args.db:
        args.db = DEFAULT_DB[args.level]
    if args.netlist and args.lef is None:
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        args.lef = [os.path.join(lef_dir, name) for name in (
            "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef")]
        if args.level == "block":
            args.lef.append(args.tile_lef)
    out = args.out or f"build/scan_chains/{design}_scan_chains.json"
    source_file = args.netlist or args.db
    for path in [source_file] + (args.lef if args.netlist else []) + \
            ([args.tile_chains] if args.level == "block" else []):
        if not os.path.isfile(path):
            sys.exit(f"scan_chains: FAIL, no file {path}")

    # Remove the old description, so that a failed run leaves none behind
    if os.path.exists(out):
        os.remove(out)

    # Read the tile's chains for the block
    tile_chains = None
    if args.level == "block":
        tile = json.load(open(args.tile_chains))
        tile_chains = {chain["chain"]: chain for chain in tile["chains"]}
        print(f"scan_chains: tile chains of {', '.join(str(c['length']) for c in tile['chains'])} flops "
              f"from {args.tile_chains}", flush=True)

    print(f"scan_chains: reading {design} from {source_file}", flush=True)
    block = load_block(args, design)
    clocks = ClockTracer()
    scan, excluded, domains = check_flops(block, clocks)
    gating = gating_facts(block, clocks, domains)

    # Check the scan enable of the block's tiles
    tiles = [inst for inst in block.getInsts() if is_tile(inst)]
    if tiles:
        off = []
        for inst in tiles:
            end, inversions = source(inst.findITerm("scan_enable").getNet())
            if not isinstance(end, odb.dbBTerm) or end.getName() != "scan_enable" or inversions % 2:
                off.append(f"{plain(inst.getName())} ({describe(end)})")
        report(not off, f"scan_enable pin of every tile ({len(tiles)}) driven by scan_enable", ", ".join(off))
        tile_gating = tile["clock_gating"]
        gating = {
            "top": gating,
            "tile": tile_gating,
            "tiles": len(tiles),
            "clock_gates_total": gating["clock_gates"] + len(tiles) * tile_gating["clock_gates"],
            "gated_scan_flops_total": gating["gated_scan_flops"] + len(tiles) * tile_gating["gated_scan_flops"],
        }

    # Trace and check the chains
    chains, reached = trace_chains(block, domains, tile_chains, clocks)
    broken = [f"chain {chain['chain']} {chain['broken']}" for chain in chains if chain["broken"]]
    report(chains and not broken, "every chain runs from its scan_in to its scan_out", "; ".join(broken[:4]))
    off_chain = [inst for inst in scan if inst.getId() not in reached]
    details = []
    for inst in off_chain[:4]:
        end, _ = source(inst.findITerm("SI").getNet())
        details.append(f"{plain(inst.getName())} (SI from {describe(end)})")
    report(not off_chain, "every scan flop on a chain",
           f"{len(off_chain)} off, " + ", ".join(details) if off_chain else "")
    if tiles:
        unused = [f"{plain(inst.getName())} chain {index}" for inst in tiles for index in tile_chains
                  if (inst.getId(), f"scan_in[{index}]") not in reached]
        report(not unused, "every tile chain on a block chain", ", ".join(unused[:4]))
    mixed = [str(chain["chain"]) for chain in chains if isinstance(chain["clock"], list)]
    report(not mixed, "every chain within one clock domain", "mixed: " + ", ".join(mixed) if mixed else "")

    # Check the balance of the chains of each clock
    by_clock = {}
    for chain in chains:
        if not isinstance(chain["clock"], list):
            by_clock.setdefault(chain["clock"], []).append(chain["length"])
    balance = {}
    for clock, lengths in sorted(by_clock.items()):
        spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
        balance[clock] = {"chains": len(lengths), "shortest": min(lengths), "longest": max(lengths),
                          "spread": round(spread, 4)}
        if len(lengths) == 1:
            print(f"scan_chains: the chain on {clock} is on its own, {lengths[0]} flops", flush=True)
            continue
        report(spread <= args.balance, f"chains on {clock} within {args.balance:.0%} of the longest",
               f"{min(lengths)} to {max(lengths)} flops, spread {spread:.1%}")

    if failures:
        print(f"scan_chains: FAIL, {len(failures)} checks failed, no description written", flush=True)
        sys.exit(1)

    # Write the description
    description = {
        "generated": f"Generated by flow/scripts/scan_chains.py from {source_file} at commit {commit()}; "
                     "do not edit",
        "design": design,
        "source": source_file,
        "names": "instance names as in the gate netlist, with / between a tile instance and its cells",
        "order": "flops listed from scan_in to scan_out; every link runs from QN to SI",
        "scan_enable": "scan_enable, high to shift",
        "balance_rule": f"chains on one clock within {args.balance:.0%} of the longest "
                        "(longest less shortest over longest); a clock with one chain stands alone",
        "balance": balance,
        "scan_flops": len(scan) + (len(tiles) * sum(c["length"] for c in tile_chains.values()) if tiles else 0),
        "unscanned_flops": [{"instance": plain(inst.getName()), "cell": inst.getMaster().getName(),
                             "reason": "asynchronous reset (reset synchroniser)"} for inst in excluded],
        "clock_gating": gating,
        "chains": chains,
    }
    if tiles:
        description["tile_description"] = args.tile_chains
    for chain in chains:
        del chain["broken"]
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as handle:
        write_json(handle, description)
    print(f"scan_chains: wrote {out}, {len(chains)} chains of {sum(c['length'] for c in chains)} flops", flush=True)


def write_json(handle, value, indent=0):
    """JSON with one line for each flop, so that the description can be read and compared line by line."""
    pad = "  " * indent
    if isinstance(value, dict) and any(isinstance(item, (dict, list)) for item in value.values()):
        # Keep the first key on the opening line, where the header belongs
        handle.write("{" if indent == 0 else "{\n")
        for position, (key, item) in enumerate(value.items()):
            handle.write(f"{json.dumps(key)}: " if indent == 0 and position == 0 else f"{pad}  {json.dumps(key)}: ")
            write_json(handle, item, indent + 1)
            handle.write(",\n" if position < len(value) - 1 else "\n")
        handle.write(f"{pad}}}")
    elif isinstance(value, list) and any(isinstance(item, (dict, list)) for item in value):
        handle.write("[\n")
        for position, item in enumerate(value):
            handle.write(f"{pad}  ")
            write_json(handle, item, indent + 1)
            handle.write(",\n" if position < len(value) - 1 else "\n")
        handle.write(f"{pad}]")
    else:
        handle.write(json.dumps(value))
    if indent == 0:
        handle.write("\n")


main()
