#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spef_stitch.py
# Flat SPEF of the top with its partition copies
# ---------------------------------------------------------------------------
"""Write one flat SPEF from the top's SPEF and a partition's SPEF.

sta annotates a net by its driver. Reading the partition's SPEF with
read_spef -path leaves every net that crosses a partition pin with the part
on the driver's side only, so the wire on the other side and its loads go
unseen. Here each such net becomes one network: the partition's port net of
every copy is renamed into the copy and joined to the top's net at the
partition pin.
"""

import argparse
import re
import sys
from collections import defaultdict


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, cap):
        self.name = name
        self.cap = cap
        self.conn = []
        self.caps = []
        self.res = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.read(path)

    def read(self, path):
        section = "header"
        net = None
        part = None
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line:
                    continue
                words = line.split()
                if words[0] == "*NAME_MAP":
                    section = "names"
                elif words[0] == "*PORTS":
                    section = "ports"
                elif words[0] == "*D_NET":
                    if len(words) != 3:
                        raise SpefError(f"{path}:{number}: cannot read '{line}'")
                    net = Net(self.name(words[1]), float(words[2]))
                    self.nets.append(net)
                    section = "net"
                    part = None
                elif words[0] == "*END":
                    if net is None:
                        raise SpefError(f"{path}:{number}: *END outside a net")
                    net = None
                    section = "between"
                elif section == "net" and words[0] in ("*CONN", "*CAP", "*RES"):
                    part = words[0]
                elif section == "net" and part == "*CONN":
                    if words[0] not in ("*I", "*P") or len(words) < 3:
                        raise SpefError(f"{path}:{number}: cannot read '{line}'")
                    net.conn.append(words)
                elif section == "net" and part == "*CAP":
                    if len(words) == 3:
                        net.caps.append((words[1], None, float(words[2])))
                    elif len(words) == 4:
                        net.caps.append((words[1], words[2], float(words[3])))
                    else:
                        raise SpefError(f"{path}:{number}: cannot read '{line}'")
                elif section == "net" and part == "*RES":
                    if len(words) != 4:
                        raise SpefError(f"{path}:{number}: cannot read '{line}'")
                    net.res.append((words[1], words[2], float(words[3])))
                elif section == "names":
                    if len(words) != 2 or not words[0].startswith("*"):
                        raise SpefError(f"{path}:{number}: cannot read '{line}'")
                    self.names[words[0]] = words[1]
                elif section == "ports":
                    if len(words) != 2:
                        raise SpefError(f"{path}:{number}: cannot read '{line}'")
                    self.ports.append(words)
                elif section == "header":
                    self.header.append(line)
                else:
                    raise SpefError(f"{path}:{number}: cannot read '{line}'")
        if net is not None:
            raise SpefError(f"{path}: the last net has no *END")
        if not self.nets:
            raise SpefError(f"{path}: no nets")

    def name(self, token):
        if token.startswith("*"):
            if token not in self.names:
                raise SpefError(f"{self.path}: {token} is not in the name map")
            return self.names[token]
        return token

    def node(self, token):
        """(object, suffix) of a node: a pin, a net's inner node or a port."""
        if ":" in token:
            head, suffix = token.rsplit(":", 1)
            return self.name(head), suffix
        return self.name(token), None


# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
def stitch(top, lane, copies, out):
    lane_ports = {port for port, _ in lane.ports}
    lane_nets = {net.name: net for net in lane.nets}
    top_net_names = {net.name for net in top.nets}

    # The partition's net behind each port
    port_net = {}
    for net in lane.nets:
        for words in net.conn:
            if words[0] == "*P":
                port_net[lane.name(words[1])] = net

    # Top nets that reach a partition pin, and the copy's port nets they take
    joined = {}
    taken = set()
    for net in top.nets:
        parts = []
        for words in net.conn:
            if words[0] != "*I":
                continue
            instance, pin = top.node(words[1])
            if len(words) >= 5 and words[4] != "imc_lane" and instance not in copies:
                continue
            if instance not in copies:
                continue
            if pin not in port_net:
                raise SpefError(f"{instance}:{pin} has no port net in {lane.path}")
            parts.append((instance, pin))
            taken.add((instance, port_net[pin].name))
        if parts:
            joined[net.name] = parts

    # Node index offsets of each copy's port net inside its joined net
    offset = {}
    home = {}
    for top_name, parts in joined.items():
        for rank, (instance, pin) in enumerate(sorted(set(parts)), 1):
            key = (instance, port_net[pin].name)
            if key in offset:
                raise SpefError(f"port net of {instance}:{pin} joins two top nets")
            offset[key] = rank * 1_000_000
            home[key] = top_name

    def copy_net_name(instance, name):
        return home.get((instance, name), f"{instance}/{name}")

    def junction(instance, port):
        key = (instance, port_net[port].name)
        return f"{copy_net_name(instance, port_net[port].name)}:{offset.get(key, 0) + 999_999}"

    def lane_node(instance, token):
        name, suffix = lane.node(token)
        if suffix is None:
            if name not in lane_ports:
                raise SpefError(f"{lane.path}: node {token} is neither a pin nor a port")
            return junction(instance, name)
        if name in lane_nets and suffix.isdigit():
            key = (instance, name)
            return f"{copy_net_name(instance, name)}:{offset.get(key, 0) + int(suffix)}"
        return f"{instance}/{name}:{suffix}"

    def top_node(token):
        name, suffix = top.node(token)
        if suffix is not None:
            if name in copies:
                return junction(name, suffix)
            return f"{name}:{suffix}"
        return name

    # Networks of the flat SPEF, by name
    flat = defaultdict(lambda: {"cap": 0.0, "conn": [], "caps": defaultdict(float), "res": []})

    def add_caps(entry, pairs):
        for first, second, value in pairs:
            entry["caps"][(first, second)] += value

    for net in top.nets:
        entry = flat[net.name]
        entry["cap"] += net.cap
        for words in net.conn:
            instance, pin = top.node(words[1])
            if words[0] == "*I" and instance in copies:
                continue
            entry["conn"].append([words[0], top_node(words[1])] + words[2:])
        add_caps(entry, [(top_node(a), top_node(b) if b else None, v) for a, b, v in net.caps])
        entry["res"] += [(top_node(a), top_node(b), v) for a, b, v in net.res]

    for instance in copies:
        for net in lane.nets:
            name = copy_net_name(instance, net.name)
            if name in top_net_names and (instance, net.name) not in taken:
                raise SpefError(f"{name} of {instance} clashes with a top net")
            entry = flat[name]
            entry["cap"] += net.cap
            for words in net.conn:
                if words[0] == "*P":
                    continue
                entry["conn"].append([words[0], lane_node(instance, words[1])] + words[2:])
            add_caps(entry, [(lane_node(instance, a), lane_node(instance, b) if b else None, v)
                             for a, b, v in net.caps])
            entry["res"] += [(lane_node(instance, a), lane_node(instance, b), v)
                             for a, b, v in net.res]

    # Writing
    with open(out, "w") as handle:
        for line in top.header:
            if line.startswith("*DESIGN_FLOW"):
                line = '*DESIGN_FLOW "NAME_SCOPE FLAT" "PIN_CAP NONE"'
            handle.write(line + "\n")
        handle.write("\n*PORTS\n")
        for words in top.ports:
            handle.write(" ".join([top.name(words[0])] + words[1:]) + "\n")
        for name, entry in flat.items():
            handle.write(f"\n*D_NET {name} {entry['cap']:.6g}\n*CONN\n")
            for words in entry["conn"]:
                handle.write(" ".join(words) + "\n")
            handle.write("*CAP\n")
            for index, ((first, second), value) in enumerate(entry["caps"].items(), 1):
                nodes = first if second is None else f"{first} {second}"
                handle.write(f"{index} {nodes} {value:.6g}\n")
            handle.write("*RES\n")
            for index, (first, second, value) in enumerate(entry["res"], 1):
                handle.write(f"{index} {first} {second} {value:.6g}\n")
            handle.write("*END\n")
    return len(joined), sum(len(parts) for parts in joined.values()), len(flat)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--copies", required=True, help="instance names, comma separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        top = Spef(args.top)
        lane = Spef(args.lane)
        copies = [name for name in args.copies.split(",") if name]
        nets, pins, total = stitch(top, lane, copies, args.out)
    except (OSError, SpefError, ValueError) as error:
        print(f"spef_stitch.py: {error}", file=sys.stderr)
        return 1
    print(f"spef_stitch.py: {nets} top nets joined at {pins} partition pins, {total} nets written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
