#!/usr/bin/env python3
# Join the tiles' port wiring to the top's SPEF

# OpenSTA keeps one parasitic network for each flat net and does not join the
# networks of two levels at a hierarchical pin, so a net that crosses a tile's
# edge would keep only the wiring of the level read last. This writes the
# top's SPEF with each such net extended by the wiring inside every tile that
# it enters, to be read after the tiles' own SPEF (read_spef -path).
# Coupling capacitors in the added pieces are grounded, which is what
# read_spef does with them by default.

import argparse
import os
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT")


def fail(text):
    print(f"flat_spef: FAIL {text}")
    sys.exit(1)


# Replace a name map index (*12 or *12:A) by its name
def expand(token, names):
    if not token.startswith("*") or len(token) < 2 or not token[1].isdigit():
        return token
    index, colon, rest = token.partition(":")
    if index not in names:
        fail(f"name map index {index} is not defined")
    return names[index] + colon + rest


# Split a SPEF into its header lines and its nets, with its name map expanded
def read_spef(path):
    header = []
    nets = []
    names = {}
    in_map = False
    net = None
    section = None
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if in_map and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            in_map = False
            words = [expand(word, names) for word in words]
            if words[0] == "*D_NET":
                net = {"name": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": []}
                section = None
            elif net is None:
                if words[0] == "*NAME_MAP":
                    in_map = True
                    continue
                header.append(" ".join(words))
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0][1:].lower()
            elif words[0] == "*END":
                nets.append(net)
                net = None
            elif section is None:
                fail(f"{path}: unparsed line '{line.strip()}' in {net['name']}")
            else:
                net[section].append(words)
    if net is not None:
        fail(f"{path} ends inside {net['name']}")
    return header, nets


def header_value(header, key, path):
    for line in header:
        words = line.split(None, 1)
        if words[0] == key:
            return words[1].strip()
    fail(f"{path} has no {key}")


def plain(name):
    return name.replace("\\", "")


# Count the loops and the separate parts of a net's resistor network
def shape(net):
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for words in net["conn"]:
        root(words[1])
    loops = 0
    for words in net["res"]:
        first, second = root(words[1]), root(words[2])
        if first == second:
            loops += 1
        else:
            parent[first] = second
    return loops, len({root(node) for node in parent})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--cell", default="lmx_tile")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_header, top_nets = read_spef(args.top)
    tile_header, tile_nets = read_spef(args.tile)
    print(f"flat_spef: {len(top_nets)} nets in {args.top}, {len(tile_nets)} in {args.tile}")

    # Check that both files count alike
    for key in UNITS + ("*DELIMITER",):
        if header_value(top_header, key, args.top) != header_value(tile_header, key, args.tile):
            fail(f"{key} differs between {args.top} and {args.tile}")
    delimiter = header_value(top_header, "*DELIMITER", args.top)
    divider = header_value(top_header, "*DIVIDER", args.top)
    tile_divider = header_value(tile_header, "*DIVIDER", args.tile)

    # Index the tile's nets by the port that they reach
    by_port = {}
    for net in tile_nets:
        ports = [words[1] for words in net["conn"] if words[0] == "*P"]
        if len(ports) > 1:
            fail(f"{args.tile}: {net['name']} joins the ports {' '.join(ports)}")
        if ports:
            by_port[plain(ports[0])] = (ports[0], net)

    # Find the tile instances among the top's pins
    instances = set()
    for net in top_nets:
        for words in net["conn"]:
            if words[0] == "*I" and "*D" in words and words[words.index("*D") + 1] == args.cell:
                instances.add(words[1].rsplit(delimiter, 1)[0])
    if not instances:
        fail(f"{args.top} names no instance of {args.cell}")
    print(f"flat_spef: instances {' '.join(sorted(instances))}")

    # Give a node of a tile's piece its name in the joined net
    # Internal nodes are numbered over the whole joined net. Numbered per
    # piece, the pieces of two instances share their nodes and short the
    # instances' pins together.
    def rename(token, instance, port, conn_pins, internal, net):
        if token == port:
            return f"{instance}{delimiter}{port}"
        if token in conn_pins:
            if tile_divider != divider:
                token = token.replace(divider, "\\" + divider)
            return f"{instance}{divider}{token}"
        if token not in internal:
            net["next_node"] += 1
            internal[token] = f"{net['name']}{delimiter}{net['next_node']}"
        return internal[token]

    # Tell whether a node is on the piece's own net
    def own(token, port, conn_pins, piece):
        return token == port or token in conn_pins or token.startswith(piece["name"] + delimiter)

    # Extend each top net by the pieces of every tile that it enters
    joined = 0
    for net in top_nets:
        pieces = []
        for words in net["conn"]:
            if words[0] != "*I":
                continue
            instance, _, port = words[1].rpartition(delimiter)
            if instance in instances and plain(port) in by_port:
                pieces.append((instance, *by_port[plain(port)]))
        if not pieces:
            continue
        before = shape(net)
        expected = [before[0], before[1]]
        net["next_node"] = max(
            [int(token.rpartition(delimiter)[2]) for words in net["res"] + net["cap"] for token in words[1:-1]
             if token.startswith(net["name"] + delimiter) and token.rpartition(delimiter)[2].isdigit()] + [0])
        for instance, port, piece in pieces:
            conn_pins = {words[1] for words in piece["conn"] if words[0] == "*I"}
            internal = {}
            for words in piece["conn"]:
                if words[0] == "*I":
                    net["conn"].append(["*I", rename(words[1], instance, port, conn_pins, internal, net)] + words[2:])

            # Ground each coupling capacitor at the node on this net, which can be either one
            for words in piece["cap"]:
                nodes = [token for token in words[1:-1] if own(token, port, conn_pins, piece)]
                if len(nodes) != 1:
                    fail(f"{args.tile}: capacitor '{' '.join(words)}' in {piece['name']} has {len(nodes)} nodes on the net")
                net["cap"].append(["0", rename(nodes[0], instance, port, conn_pins, internal, net), words[-1]])
            for words in piece["res"]:
                net["res"].append(["0"] + [rename(token, instance, port, conn_pins, internal, net) for token in words[1:3]] + [words[3]])
            net["total"] += piece["total"]
            loops, parts = shape(piece)
            expected[0] += loops
            expected[1] += parts - 1
            joined += 1

        # Check that the pieces hang from their pins and close no loop
        after = shape(net)
        if list(after) != expected:
            fail(f"{net['name']}: joined wiring has {after[0]} loops in {after[1]} parts, "
                 f"expected {expected[0]} in {expected[1]} from the top's net and {len(pieces)} tile pieces")

    # Write the top's SPEF with the pieces added
    with open(args.out, "w") as stream:
        stream.write("\n".join(top_header) + "\n\n")
        for net in top_nets:
            stream.write(f"*D_NET {net['name']} {net['total']:.6g}\n*CONN\n")
            for words in net["conn"]:
                stream.write(" ".join(words) + "\n")
            for section in ("cap", "res"):
                if net[section]:
                    stream.write(f"*{section.upper()}\n")
                    for index, words in enumerate(net[section], 1):
                        stream.write(" ".join([str(index)] + words[1:]) + "\n")
            stream.write("*END\n\n")
    print(f"flat_spef: joined {joined} tile pieces to the top's nets, wrote {args.out}")


if __name__ == "__main__":
    main()
