#!/usr/bin/env python3
# Boundary nets of the flat nap_top, joined from the top's and the partition's
# SPEF. OpenSTA files a net's parasitics under the highest net it connects
# to, so in a flat session neither the top's SPEF (whose net ends on the
# partition pin) nor the partition's (read with -path) annotates a net that
# crosses a partition pin. Each such net is written once, under the top's
# name, with the partition's part joined at the pin. Coupling capacitors are
# grounded, as the timer does.
import re
import sys

PARTITIONS = ["u_port0", "u_port1", "u_port2", "u_port3"]


def read_spef(path):
    name_map = {}
    header = []
    nets = {}
    ports = {}
    with open(path) as spef:
        section = "header"
        net = None
        for line in spef:
            line = line.rstrip("\n")
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "map"
                    continue
                header.append(line)
                continue
            if section == "map":
                if line.startswith("*PORTS"):
                    section = "ports"
                    continue
                if line.startswith("*D_NET"):
                    section = "nets"
                elif line.startswith("*"):
                    key, value = line.split(None, 1)
                    name_map[key] = value
                    continue
                else:
                    continue
            if section == "ports":
                if line.startswith("*D_NET"):
                    section = "nets"
                else:
                    continue
            if line.startswith("*D_NET"):
                _, name, total = line.split()
                net = {"name": name, "total": float(total), "conn": [], "cap": [], "res": [], "part": None}
                nets[name] = net
                part = None
                continue
            if line.startswith("*END"):
                net = None
                continue
            if net is None:
                continue
            if line.startswith("*CONN"):
                net["part"] = "conn"
            elif line.startswith("*CAP"):
                net["part"] = "cap"
            elif line.startswith("*RES"):
                net["part"] = "res"
            elif line.strip():
                net[net["part"]].append(line.split())
    for net in nets.values():
        for conn in net["conn"]:
            if conn[0] == "*P":
                ports[conn[1]] = net
    return header, name_map, nets, ports


def resolve(name_map, token):
    if token.startswith("*"):
        if ":" in token:
            key, rest = token.split(":", 1)
            return name_map.get(key, key) + ":" + rest
        return name_map.get(token, token)
    return token


def main(top_path, port_path, out_path):
    header, top_map, top_nets, _ = read_spef(top_path)
    _, port_map, port_nets, port_ports = read_spef(port_path)
    copy_of = {}
    for key, value in top_map.items():
        if value in PARTITIONS:
            copy_of[key] = value

    joined = 0
    missing = 0
    out = open(out_path, "w")
    for line in header:
        if line.startswith("*DESIGN "):
            line = '*DESIGN "nap_top"'
        out.write(line + "\n")
    out.write("\n")
    for key, net in top_nets.items():
        boundary = [conn for conn in net["conn"] if conn[0] == "*I" and conn[1].split(":")[0] in copy_of]
        if not boundary:
            continue
        net_name = resolve(top_map, key)
        nodes = {}
        counter = [0]

        def internal(label):
            if label not in nodes:
                counter[0] += 1
                nodes[label] = "%s:%d" % (net_name, 900000 + counter[0])
            return nodes[label]

        def top_node(token):
            instance = token.split(":")[0]
            if instance in copy_of and ":" in token:
                return internal(("top", token))
            return resolve(top_map, token)

        own_top = set()
        conns = []
        caps = []
        ress = []
        for conn in net["conn"]:
            instance = conn[1].split(":")[0]
            if conn[0] == "*I" and instance in copy_of:
                continue
            conns.append(" ".join([conn[0], resolve(top_map, conn[1])] + conn[2:]))
        for conn in net["conn"]:
            own_top.add(conn[1])
        for cap in net["cap"]:
            if len(cap) == 3:
                caps.append((top_node(cap[1]), cap[2]))
            else:
                first, second, value = cap[1], cap[2], cap[3]
                mine = first if (first.startswith(key + ":") or first in own_top) else second
                caps.append((top_node(mine), value))
        for res in net["res"]:
            ress.append((top_node(res[1]), top_node(res[2]), res[3]))

        for pin in boundary:
            instance_key, port = pin[1].split(":", 1)
            copy = copy_of[instance_key]
            inner = port_ports.get(port)
            if inner is None:
                missing += 1
                continue
            joined += 1
            inner_key = inner["name"]
            inner_own = {conn[1] for conn in inner["conn"]}

            def inner_node(token):
                if token == port:
                    return internal(("top", pin[1]))
                if token.startswith(inner_key + ":"):
                    return internal((copy, token))
                instance, _, rest = token.partition(":")
                return "%s/%s:%s" % (copy, resolve(port_map, instance), rest)

            for conn in inner["conn"]:
                if conn[0] == "*P":
                    continue
                instance, _, rest = conn[1].partition(":")
                conns.append(" ".join([conn[0], "%s/%s:%s" % (copy, resolve(port_map, instance), rest)] + conn[2:]))
            for cap in inner["cap"]:
                if len(cap) == 3:
                    caps.append((inner_node(cap[1]), cap[2]))
                else:
                    first, second, value = cap[1], cap[2], cap[3]
                    mine = first if (first.startswith(inner_key + ":") or first in inner_own) else second
                    caps.append((inner_node(mine), value))
            for res in inner["res"]:
                ress.append((inner_node(res[1]), inner_node(res[2]), res[3]))

        total = sum(float(value) for _, value in caps)
        out.write("*D_NET %s %g\n*CONN\n" % (net_name, total))
        for conn in conns:
            out.write(conn + "\n")
        out.write("*CAP\n")
        for index, (node, value) in enumerate(caps, 1):
            out.write("%d %s %s\n" % (index, node, value))
        out.write("*RES\n")
        for index, (first, second, value) in enumerate(ress, 1):
            out.write("%d %s %s %s\n" % (index, first, second, value))
        out.write("*END\n\n")
    out.close()
    print("joined %d partition pins, %d without a partition net" % (joined, missing))
    if not joined:
        sys.exit("no partition pin joined: the SPEFs do not match the design")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: stitch_boundary_spef.py TOP_SPEF PARTITION_SPEF OUTPUT")
    main(*sys.argv[1:4])
