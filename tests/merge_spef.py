#!/usr/bin/env python3
"""Merge the top's SPEF and the partition's SPEF into one file for the flat design.

OpenSTA keeps one set of parasitics per corner: each read_spef replaces the last, so the top's
file read after the partitions' (or the reverse) leaves the other level without wires. Here the
partition's nets are copied once per instance with the instance path in front of every name, and
its ports become the instance's pins, where the top's nets meet them.

usage: merge_spef.py TOP_SPEF PARTITION_SPEF OUTPUT INSTANCE...
"""
import re
import sys


def read_spef(path):
    header = []
    names = {}
    body = []
    ports = []
    section = "header"
    with open(path) as spef:
        for line in spef:
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "map"
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif line.startswith("*D_NET"):
                    section = "body"
                    body.append(line)
                else:
                    header.append(line)
            elif section == "map":
                match = re.match(r"^\*(\d+)\s+(\S+)\s*$", line)
                if match:
                    names[match.group(1)] = match.group(2)
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif line.startswith("*D_NET"):
                    section = "body"
                    body.append(line)
                elif line.strip():
                    raise SystemExit(f"merge_spef: {path}: unexpected line in the name map: {line.strip()}")
            elif section == "ports":
                if line.startswith("*D_NET"):
                    section = "body"
                    body.append(line)
                elif line.strip():
                    ports.append(line)
            else:
                body.append(line)
    if not body:
        raise SystemExit(f"merge_spef: {path}: no net")
    return header, names, ports, body


def unmap(token, names):
    # *N and *N:pin or *N:node
    if not token.startswith("*"):
        return token
    head, colon, tail = token[1:].partition(":")
    if head in names:
        return names[head] + colon + tail
    return token


def local(name):
    # a flat name of the partition may hold the divider (u_core_reset/_0_), which must not read
    # as a level of hierarchy below the instance
    return re.sub(r"(?<!\\)/", r"\\/", name)


def node(token, names, prefix, instance):
    name = unmap(token, names)
    if prefix is None:
        return name
    name = local(name)
    if ":" in name:
        return prefix + name
    # a bare node is a port of the partition: the instance's pin in the flat design
    return f"{instance}:{name}"


def copy_nets(body, names, out, instance=None):
    prefix = None if instance is None else instance + "/"
    section = None
    for line in body:
        fields = line.split()
        if not fields:
            out.write(line)
            continue
        key = fields[0]
        if key == "*D_NET":
            net = unmap(fields[1], names)
            out.write(f"*D_NET {net if prefix is None else prefix + local(net)} {' '.join(fields[2:])}\n")
        elif key in ("*CONN", "*CAP", "*RES", "*CC"):
            section = key
            out.write(line)
        elif key == "*END":
            section = None
            out.write(line)
        elif key == "*P" and section == "*CONN":
            if prefix is None:
                out.write(f"*P {unmap(fields[1], names)} {' '.join(fields[2:])}\n")
            else:
                # a port inside the partition is the instance pin; its direction turns around
                # for the net outside, and the partition net's view of it is what is kept here
                out.write(f"*I {instance}:{local(unmap(fields[1], names))} {' '.join(fields[2:])}\n")
        elif key == "*I" and section == "*CONN":
            out.write(f"*I {node(fields[1], names, prefix, instance)} {' '.join(fields[2:])}\n")
        elif key == "*N":
            out.write(line)
        elif section == "*CAP" and len(fields) == 3:
            out.write(f"{fields[0]} {node(fields[1], names, prefix, instance)} {fields[2]}\n")
        elif section in ("*CAP", "*CC") and len(fields) == 4:
            out.write(f"{fields[0]} {node(fields[1], names, prefix, instance)} "
                      f"{node(fields[2], names, prefix, instance)} {fields[3]}\n")
        elif section == "*RES" and len(fields) == 4:
            out.write(f"{fields[0]} {node(fields[1], names, prefix, instance)} "
                      f"{node(fields[2], names, prefix, instance)} {fields[3]}\n")
        else:
            raise SystemExit(f"merge_spef: line not understood: {line.strip()}")


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__.strip().splitlines()[-1])
    top_path, partition_path, output = sys.argv[1:4]
    instances = sys.argv[4:]
    top_header, top_names, top_ports, top_body = read_spef(top_path)
    partition_header, partition_names, _, partition_body = read_spef(partition_path)
    units = [line for line in top_header if line.split()[:1] in (["*T_UNIT"], ["*C_UNIT"], ["*R_UNIT"], ["*DIVIDER"], ["*DELIMITER"])]
    other_units = [line for line in partition_header if line.split()[:1] in (["*T_UNIT"], ["*C_UNIT"], ["*R_UNIT"], ["*DIVIDER"], ["*DELIMITER"])]
    if units != other_units:
        raise SystemExit("merge_spef: the two files differ in units or delimiters")
    with open(output, "w") as out:
        out.writelines(top_header)
        if top_ports:
            out.write("*PORTS\n")
            for line in top_ports:
                fields = line.split()
                out.write(f"{unmap(fields[0], top_names)} {' '.join(fields[1:])}\n")
            out.write("\n")
        copy_nets(top_body, top_names, out)
        for instance in instances:
            copy_nets(partition_body, partition_names, out, instance)


if __name__ == "__main__":
    main()
