#!/usr/bin/env python3
"""One SPEF of the flat navan_hash from the top's SPEF and the tile's, joined at every tile pin."""

import argparse
import re
import sys

NODE = re.compile(r"^\*(\d+)(:.*)?$")


class StitchError(Exception):
    pass


def read(path):
    """Header lines, name map, ports and nets of a SPEF as written by OpenROAD."""
    header, names, ports, nets = [], {}, [], []
    section = "header"
    net = None
    part = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                _, name, total = line.split()
                net = {"name": name, "cap": float(total), "conn": [], "cap_lines": [], "res": []}
                continue
            if section == "header":
                header.append(line)
            elif section == "names":
                if line.strip():
                    index, name = line.split(maxsplit=1)
                    names[int(index[1:])] = name
            elif section == "ports":
                if line.strip():
                    ports.append(line)
            elif net is not None:
                if line.startswith("*CONN"):
                    part = net["conn"]
                elif line.startswith("*CAP"):
                    part = net["cap_lines"]
                elif line.startswith("*RES"):
                    part = net["res"]
                elif line.startswith("*END"):
                    nets.append(net)
                    net = None
                elif line.strip():
                    part.append(line)
    if net is not None:
        raise StitchError(f"{path} ends inside *D_NET {net['name']}")
    if not names or not nets:
        raise StitchError(f"{path} has no name map or no nets")
    return header, names, ports, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="SPEF of navan_hash")
    parser.add_argument("--tile", required=True, help="SPEF of hash_tile")
    parser.add_argument("--cell", default="hash_tile", help="master of the tile instances")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_header, top_names, top_ports, top_nets = read(args.top)
    _, tile_names, _, tile_nets = read(args.tile)

    # Tile instances by their index in the top's name map, found from the
    # master named in the top's connections
    instances = {}
    for net in top_nets:
        for line in net["conn"]:
            fields = line.split()
            if fields[0] == "*I" and len(fields) >= 5 and fields[-1] == args.cell:
                index = int(NODE.match(fields[1].split(":")[0]).group(1))
                instances[index] = top_names[index]
    if not instances:
        raise StitchError(f"no {args.cell} instance in {args.top}")

    # Each tile instance's names follow the top's in the joint name map
    step = max(tile_names) + 1
    first = max(top_names) + 1
    offsets = {index: first + order * step for order, index in enumerate(sorted(instances))}

    # A tile net that reaches a port, by the port's name
    port_nets = {}
    for net in tile_nets:
        pins = [line.split()[1] for line in net["conn"] if line.startswith("*P ")]
        if len(pins) > 1:
            raise StitchError(f"tile net {net['name']} reaches ports {', '.join(pins)}")
        for pin in pins:
            port_nets[pin] = net

    # The point where a top net meets a tile pin becomes an inner node of
    # the top net, named after it and numbered past its own nodes
    junctions = {}
    for net in top_nets:
        number = 1_000_000
        for line in net["conn"]:
            fields = line.split()
            if fields[0] != "*I":
                continue
            instance, _, pin = fields[1].partition(":")
            index = int(instance[1:])
            if index in instances:
                number += 1
                junctions[(index, pin)] = f"{net['name']}:{number}"

    # A tile port that no top net meets keeps its net, with the port as an
    # inner node
    unjoined = []
    for index in sorted(instances):
        for pin, net in sorted(port_nets.items()):
            if (index, pin) not in junctions:
                junctions[(index, pin)] = f"*{offsets[index] + int(NODE.match(net['name']).group(1))}:1000001"
                unjoined.append((index, net))

    def top_node(token):
        match = NODE.match(token)
        if match and match.group(2):
            index = int(match.group(1))
            if index in instances:
                key = (index, match.group(2)[1:])
                if key not in junctions:
                    raise StitchError(f"{token} in {args.top} is on no net's connection list")
                return junctions[key]
        return token

    def tile_node(token, index):
        match = NODE.match(token)
        if match:
            return f"*{offsets[index] + int(match.group(1))}{match.group(2) or ''}"
        key = (index, token)
        if key not in junctions:
            raise StitchError(f"port {token} of {instances[index]} meets no top net")
        return junctions[key]

    def tile_lines(net, index, skip_ports):
        conn, caps, res = [], [], []
        for line in net["conn"]:
            fields = line.split()
            if fields[0] == "*P":
                if skip_ports:
                    continue
                raise StitchError(f"tile net {net['name']} reaches port {fields[1]}")
            fields[1] = tile_node(fields[1], index)
            conn.append(" ".join(fields))
        for line in net["cap_lines"]:
            fields = line.split()
            nodes = [tile_node(token, index) for token in fields[1:-1]]
            caps.append((nodes, fields[-1]))
        for line in net["res"]:
            fields = line.split()
            res.append(([tile_node(token, index) for token in fields[1:3]], fields[3]))
        return conn, caps, res

    joined = 0
    with open(args.out, "w") as out:
        out.write("\n".join(top_header).rstrip("\n") + "\n\n*NAME_MAP\n")
        for index in sorted(top_names):
            out.write(f"*{index} {top_names[index]}\n")
        for index in sorted(instances):
            for tile_index in sorted(tile_names):
                out.write(f"*{offsets[index] + tile_index} {instances[index]}/{tile_names[tile_index]}\n")
        out.write("\n*PORTS\n" + "\n".join(top_ports) + "\n\n")

        def write_net(name, total, conn, caps, res):
            out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            out.write("".join(line + "\n" for line in conn))
            out.write("*CAP\n")
            for number, (nodes, value) in enumerate(caps, 1):
                out.write(f"{number} {' '.join(nodes)} {value}\n")
            out.write("*RES\n")
            for number, (nodes, value) in enumerate(res, 1):
                out.write(f"{number} {' '.join(nodes)} {value}\n")
            out.write("*END\n\n")

        # Top nets, each with the tile nets behind its tile pins
        for net in top_nets:
            conn, caps, res = [], [], []
            total = net["cap"]
            for line in net["conn"]:
                fields = line.split()
                if fields[0] == "*I":
                    instance, _, pin = fields[1].partition(":")
                    index = int(instance[1:])
                    if index in instances:
                        inner = port_nets.get(pin)
                        if inner is None:
                            raise StitchError(f"no net of {args.tile} reaches port {pin}")
                        more = tile_lines(inner, index, skip_ports=True)
                        conn += more[0]
                        caps += more[1]
                        res += more[2]
                        total += inner["cap"]
                        joined += 1
                        continue
                conn.append(line)
            for line in net["cap_lines"]:
                fields = line.split()
                caps.append(([top_node(token) for token in fields[1:-1]], fields[-1]))
            for line in net["res"]:
                fields = line.split()
                res.append(([top_node(token) for token in fields[1:3]], fields[3]))
            write_net(net["name"], total, conn, caps, res)

        for index, net in unjoined:
            conn, caps, res = tile_lines(net, index, skip_ports=True)
            write_net(tile_node(net["name"], index), net["cap"], conn, caps, res)

        # Tile nets inside the tiles
        for index in sorted(instances):
            for net in tile_nets:
                if any(line.startswith("*P ") for line in net["conn"]):
                    continue
                conn, caps, res = tile_lines(net, index, skip_ports=False)
                write_net(tile_node(net["name"], index), net["cap"], conn, caps, res)

    print(f"SPEF_STITCH: {len(instances)} {args.cell} instances, {joined} tile pins joined to top nets, "
          f"{len(unjoined)} tile ports meet no top net")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except StitchError as error:
        print(f"SPEF_STITCH FAIL: {error}")
        sys.exit(1)
