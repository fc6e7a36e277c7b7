#!/usr/bin/env python3
"""Top SPEF with every slice port net joined in at the slice pin, for flat timing"""
import argparse
import os
import re
import sys

DIVIDER = "/"
DELIMITER = ":"


def fail(message):
    sys.exit(f"stitch_spef: {message}")


def read_spef(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines or not lines[0].startswith("*SPEF"):
        fail(f"{path} is not a SPEF file")
    for key, value in (("*DIVIDER", DIVIDER), ("*DELIMITER", DELIMITER)):
        found = [line.split()[1] for line in lines[:40] if line.startswith(key + " ")]
        if found != [value]:
            fail(f"{path}: {key} is {found}, {value} expected")
    return lines


def name_map_span(lines, path):
    start = lines.index("*NAME_MAP") + 1
    end = start
    while end < len(lines) and lines[end].startswith("*") and not lines[end].startswith(("*PORTS", "*D_NET")):
        end += 1
    if end == start:
        fail(f"{path}: empty name map")
    return start, end


def read_name_map(lines, start, end):
    names = {}
    for line in lines[start:end]:
        index, name = line.split(None, 1)
        names[index] = name.strip()
    return names


def parse_net(block, path):
    """One D_NET block (from its *D_NET line to *END) as its name, total and sections."""
    header = block[0].split()
    net = {"name": header[1], "total": float(header[2]), "conn": [], "cap": [], "res": []}
    section = None
    for line in block[1:-1]:
        if line in ("*CONN", "*CAP", "*RES"):
            section = line[1:].lower()
        elif line.strip():
            if section is None:
                fail(f"{path}: {header[1]}: line outside a section: {line}")
            net[section].append(line.split())
    return net


def net_blocks(lines, path):
    """(first line, last line) of every D_NET in the file."""
    blocks = []
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            if start is not None:
                fail(f"{path}: D_NET at line {start + 1} has no *END")
            start = number
        elif line == "*END":
            if start is None:
                fail(f"{path}: *END without D_NET at line {number + 1}")
            blocks.append((start, number))
            start = None
    if start is not None:
        fail(f"{path}: D_NET at line {start + 1} has no *END")
    return blocks


def slice_port_nets(lines, path):
    """The slice's port nets by port name, each with the set of its own nodes."""
    ports = {}
    for first, last in net_blocks(lines, path):
        net = parse_net(lines[first:last + 1], path)
        own = [entry[1] for entry in net["conn"] if entry[0] == "*P"]
        if not own:
            continue
        if len(own) > 1:
            fail(f"{path}: net {net['name']} reaches {len(own)} ports")
        net["port"] = own[0]
        net["local"] = {entry[1] for entry in net["conn"]}
        ports[own[0]] = net
    if not ports:
        fail(f"{path}: no port nets")
    return ports


class Stitcher:
    def __init__(self, cell, top_names, slice_names, slice_ports, first_index):
        self.cell = cell
        self.top_names = top_names
        self.slice_names = slice_names
        self.slice_ports = slice_ports
        self.next_index = first_index
        self.added = {}
        self.used = set()
        self.unmatched = []

    def hierarchical(self, copy, token):
        """A slice name (mapped or not) under the copy's path, as a new name map index."""
        name = self.slice_names.get(token, token) if token.startswith("*") else token
        # A flat netlist name can hold a bare divider, which would read as one more level of
        # hierarchy under the copy, so it is escaped once it has a prefix.
        name = re.sub(r"(?<!\\)/", r"\\/", name)
        key = copy + DIVIDER + name
        if key not in self.added:
            self.added[key] = f"*{self.next_index}"
            self.next_index += 1
        return self.added[key]

    def rename(self, copy, token, join, net):
        if token == net["port"]:
            return join
        base, sep, suffix = token.rpartition(DELIMITER)
        if not sep:
            fail(f"slice net {net['name']} has a node {token} that is neither a pin nor a subnode")
        return self.hierarchical(copy, base) + DELIMITER + suffix

    def is_local(self, token, net):
        return token in net["local"] or token.rpartition(DELIMITER)[0] == net["name"]

    def stitch(self, block, path):
        top = parse_net(block, path)
        joins = []
        for entry in top["conn"]:
            if entry[0] != "*I" or "*D" not in entry or entry[entry.index("*D") + 1] != self.cell:
                continue
            instance, _, port = entry[1].rpartition(DELIMITER)
            copy = self.top_names.get(instance, instance)
            joins.append((copy, port, entry[1]))
        if not joins:
            return None, 0

        conn = [" ".join(entry) for entry in top["conn"]]
        ground = {}
        coupling = []
        resistors = [entry[1:] for entry in top["res"]]
        total = top["total"]
        for entry in top["cap"]:
            if len(entry) == 3:
                ground[entry[1]] = ground.get(entry[1], 0.0) + float(entry[2])
            else:
                coupling.append(entry[1:])

        stitched = 0
        for copy, port, join in joins:
            net = self.slice_ports.get(port)
            if net is None:
                self.unmatched.append(f"{copy}{DIVIDER}{port}")
                continue
            if (copy, port) in self.used:
                fail(f"{copy}{DIVIDER}{port} is on two top nets")
            self.used.add((copy, port))
            stitched += 1
            total += net["total"]
            for entry in net["conn"]:
                if entry[0] == "*I":
                    conn.append(" ".join(["*I", self.rename(copy, entry[1], join, net)] + entry[2:]))

            # Coupling to other slice nets is put to ground on the local node. read_spef grounds
            # coupling unless told to keep it, and the extractor lists each coupling cap in both
            # nets, so every net still gets its full share.
            for entry in net["cap"]:
                nodes = entry[1:-1]
                local = [node for node in nodes if self.is_local(node, net)]
                if len(local) != 1:
                    fail(f"slice net {net['name']}: cap {' '.join(entry)} has {len(local)} local nodes")
                node = self.rename(copy, local[0], join, net)
                ground[node] = ground.get(node, 0.0) + float(entry[-1])
            for entry in net["res"]:
                resistors.append([self.rename(copy, entry[1], join, net),
                                  self.rename(copy, entry[2], join, net), entry[3]])

        lines = [f"*D_NET {top['name']} {total:.6g}", "*CONN"] + conn + ["*CAP"]
        number = 0
        for node, value in ground.items():
            number += 1
            lines.append(f"{number} {node} {value:.6g}")
        for entry in coupling:
            number += 1
            lines.append(f"{number} {' '.join(entry)}")
        lines.append("*RES")
        for number, entry in enumerate(resistors, 1):
            lines.append(f"{number} {' '.join(entry)}")
        lines.append("*END")
        return lines, stitched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top SPEF, slices as cells")
    parser.add_argument("--slice", required=True, help="slice SPEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_lines = read_spef(args.top)
    slice_lines = read_spef(args.slice)
    cell = re.fullmatch(r'\*DESIGN "(\S+)"', slice_lines[1])
    if not cell:
        fail(f"{args.slice}: no *DESIGN line")

    map_start, map_end = name_map_span(top_lines, args.top)
    top_names = read_name_map(top_lines, map_start, map_end)
    slice_start, slice_end = name_map_span(slice_lines, args.slice)
    slice_names = read_name_map(slice_lines, slice_start, slice_end)
    slice_ports = slice_port_nets(slice_lines, args.slice)
    del slice_lines

    first_index = 1 + max(int(index[1:]) for index in top_names)
    stitcher = Stitcher(cell.group(1), top_names, slice_names, slice_ports, first_index)

    # Joined nets keep the top net's name. The reader files a network under the net it names and
    # the delay calculator looks it up under the highest net of the driver, so a network named
    # after the slice net would never be used.
    body = []
    position = map_end
    joined = 0
    for first, last in net_blocks(top_lines, args.top):
        lines, stitched = stitcher.stitch(top_lines[first:last + 1], args.top)
        if lines is None:
            continue
        body.extend(top_lines[position:first])
        body.extend(lines)
        position = last + 1
        joined += stitched
    body.extend(top_lines[position:])

    copies = sorted({copy for copy, _ in stitcher.used})
    if not joined:
        fail(f"no {stitcher.cell} pin of {args.top} matched a port net of {args.slice}")
    partial = args.out + ".partial"
    with open(partial, "w") as handle:
        handle.write("\n".join(top_lines[:map_end]) + "\n")
        for name, index in stitcher.added.items():
            handle.write(f"{index} {name}\n")
        handle.write("\n".join(body))
    os.replace(partial, args.out)

    unused = len(copies) * len(slice_ports) - joined
    print(f"stitch_spef: {joined} slice port nets joined into the top nets of {len(copies)} copies"
          f" ({', '.join(copies)}), {len(stitcher.added)} names added")
    print(f"stitch_spef: {len(stitcher.unmatched)} {stitcher.cell} pins without a slice net"
          f" ({' '.join(stitcher.unmatched[:5])}), {unused} slice port nets without a top net")


if __name__ == "__main__":
    main()
