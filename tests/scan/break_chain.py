#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one chain link broken, for the scan check's own test."""
import argparse
import re
import sys


def chain_registers(order_path, chain):
    registers = []
    with open(order_path) as order:
        for line in order:
            words = line.split()
            if len(words) < 4 or words[0] != str(chain):
                continue
            registers.append(words[1].replace("\\", ""))
    return registers


def instance_span(netlist, name):
    start = netlist.find(" \\" + name + " ")
    if start < 0:
        sys.exit(f"break_chain: {name} not in the netlist")
    return start, netlist.index(");", start)


def pin_net(text, pin):
    match = re.search(r"\." + pin + r"\(([^)]*)\)", text)
    if not match:
        sys.exit(f"break_chain: no pin {pin} in {text[:80]}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("order")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--mode", choices=["cut", "skip"], default="cut")
    args = parser.parse_args()

    with open(args.netlist) as source:
        netlist = source.read()
    registers = chain_registers(args.order, args.chain)
    if args.position + 1 >= len(registers):
        sys.exit(f"break_chain: chain {args.chain} has {len(registers)} registers")
    name = registers[args.position]
    start, end = instance_span(netlist, name)
    instance = netlist[start:end]

    # cut: the register's scan input back on its own output, so that it holds X
    # skip: the next register takes this one's scan input, one stage short
    if args.mode == "cut":
        scan_input = pin_net(instance, "SCD")
        output = pin_net(instance, "Q").group(1)
        netlist = netlist[:start] + instance.replace(scan_input.group(0), f".SCD({output})") + netlist[end:]
    else:
        source_net = pin_net(instance, "SCD").group(1)
        following = registers[args.position + 1]
        start, end = instance_span(netlist, following)
        instance = netlist[start:end]
        scan_input = pin_net(instance, "SCD")
        netlist = netlist[:start] + instance.replace(scan_input.group(0), f".SCD({source_net})") + netlist[end:]

    with open(args.output, "w") as output_file:
        output_file.write(netlist)
    print(f"break_chain: {args.mode} at chain {args.chain} register {args.position} ({name})")


if __name__ == "__main__":
    main()
