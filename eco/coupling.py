#!/usr/bin/env python3
# Static timing grounds each coupling capacitor as it stands, so one written at twice its value
# gives its nets the delay of neighbours switching the other way, and one at zero that of
# neighbours switching with them.  Only capacitors with an end on a changed net are scaled.

import argparse
import sys


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--changed", required=True, help="the fix's routed nets, one a line")
    parser.add_argument("--factor", type=float, action="append", required=True)
    parser.add_argument("--out", action="append", required=True, help="one SPEF for each factor")
    parser.add_argument("--c-unit", type=float, default=1.0, help="C_UNIT written, in PF")
    parser.add_argument("--neighbours", required=True)
    args = parser.parse_args()
    if len(args.factor) != len(args.out):
        parser.error("give one --out for each --factor")
    return args


def plain(name):
    return name.replace("\\", "")


def read_changed(path):
    with open(path) as stream:
        names = {plain(line.strip()) for line in stream if line.strip()}
    if not names:
        sys.exit(f"coupling: no net in {path}")
    return names


# first pass: name map, each net's index, and the pins that its CONN names
def index_nets(path):
    names = {}
    net_of_node = {}
    nets = []
    c_unit = None
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                c_unit = line.split()
            elif line.startswith("*D_NET"):
                net = line.split()[1]
                nets.append(net)
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "conn" and line.startswith("*"):
                fields = line.split()
                if fields[0] in ("*I", "*P"):
                    net_of_node[fields[1]] = net
            elif net is None and line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = plain(fields[1])
    if c_unit != ["*C_UNIT", "1", "PF"]:
        sys.exit(f"coupling: {path} has no C_UNIT line of 1 PF")
    if not nets:
        sys.exit(f"coupling: {path} has no D_NET")
    return names, net_of_node, set(nets)


def node_net(node, nets, net_of_node):
    if node in net_of_node:
        return net_of_node[node]
    prefix = node.split(":")[0]
    if prefix in nets:
        return prefix
    return None


def main():
    args = parse_args()
    changed_names = read_changed(args.changed)
    names, net_of_node, nets = index_nets(args.spef)
    changed = {index for index, name in names.items() if name in changed_names and index in nets}
    missing = changed_names - {names[index] for index in changed}
    if missing:
        sys.exit(f"coupling: changed nets not in the SPEF: {' '.join(sorted(missing))}")

    outputs = [open(path, "w") for path in args.out]
    touched = {}
    couplings = 0
    scaled = 0
    unknown = 0
    lines = []
    net = None
    section = None

    # second pass: each D_NET is held until its CAP section has been read
    def flush():
        nonlocal lines
        if not lines:
            return
        for factor, stream in zip(args.factor, outputs):
            extra = sum(value for value in added) * (factor - 1.0)
            for kind, text in lines:
                if kind == "total":
                    fields = text.split()
                    fields[2] = f"{float(fields[2]) + extra:.6g}"
                    stream.write(" ".join(fields) + "\n")
                elif kind == "coupling":
                    fields = text.split()
                    fields[3] = f"{float(fields[3]) * factor:.6g}"
                    stream.write(" ".join(fields) + "\n")
                else:
                    stream.write(text)
        lines = []

    with open(args.spef) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                for out in outputs:
                    out.write(f"*C_UNIT {args.c_unit:g} PF\n")
                continue
            if line.startswith("*D_NET"):
                flush()
                net = line.split()[1]
                added = []
                section = None
                lines.append(("total", line))
                continue
            if net is None:
                for out in outputs:
                    out.write(line)
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*CONN") or line.startswith("*INDUC"):
                section = None
            elif line.startswith("*END"):
                section = None
                lines.append(("text", line))
                flush()
                net = None
                continue
            fields = line.split()
            if section == "cap" and len(fields) == 4 and fields[0].isdigit():
                couplings += 1
                other = node_net(fields[2], nets, net_of_node)
                if other is None:
                    unknown += 1
                if net in changed or other in changed:
                    value = float(fields[3])
                    added.append(value)
                    scaled += 1
                    touched[net] = touched.get(net, 0.0) + value
                    lines.append(("coupling", line))
                    continue
            lines.append(("text", line))
        flush()
    for out in outputs:
        out.close()

    if couplings == 0:
        sys.exit(f"coupling: {args.spef} holds no coupling capacitor")
    if unknown:
        sys.exit(f"coupling: {unknown} coupling capacitors end on a node of no net")
    with open(args.neighbours, "w") as report:
        for index in sorted(touched, key=lambda key: -touched[key]):
            role = "changed" if index in changed else "neighbour"
            report.write(f"{names.get(index, index)} {role} {touched[index] * args.c_unit * 1000.0:.3f}\n")
    untouched = changed - set(touched)
    print(f"coupling: {couplings} coupling capacitors, {scaled} scaled on {len(touched)} nets, "
          f"{len(changed)} changed nets, {len(untouched)} of them with no coupling")


if __name__ == "__main__":
    main()
