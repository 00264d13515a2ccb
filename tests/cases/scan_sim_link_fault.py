#!/usr/bin/env python3
# ============================================================================
# scan_sim_link_fault.py : port netlist with a link ORed into a chain
# ============================================================================
"""Write a copy of a port netlist in which one link input bit is ORed into
the SI pin of one scan flop. The scan shift simulation's self-test runs on
this copy and must see the chain through that flop fail while the links
toggle, and pass while they are held.

usage: scan_sim_link_fault.py NETLIST COPY [--flop NAME] [--link BIT]
"""

import argparse
import re
import sys

FAULT_NET = "scan_fault_si"
FAULT_CELL = "OR2x2_ASAP7_75t_R"


def plain(name):
    """Instance name without the escape and the space that ends it."""
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--flop", default="u_link_input/words[40]$_DFF_P_")
    parser.add_argument("--link", default="link_1[8]")
    args = parser.parse_args()

    with open(args.netlist) as source:
        lines = source.read().split("\n")

    # Instance header of the flop, then its SI connection up to the ");"
    header = re.compile(r"^ (SDF[HL]x\S+) (\\\S+|\S+) +\(")
    start = None
    for index, line in enumerate(lines):
        match = header.match(line)
        if match and plain(match.group(2)) == args.flop:
            start = index
            break
    if start is None:
        sys.exit(f"fault: no scan flop {args.flop} in {args.netlist}")

    si_net = None
    for index in range(start, len(lines)):
        match = re.search(r"\.SI\((.*?)\)(?=[,)])", lines[index])
        if match:
            si_net = match.group(1)
            lines[index] = lines[index].replace(match.group(0), f".SI({FAULT_NET})", 1)
            break
        if lines[index].rstrip().endswith(");"):
            break
    if si_net is None:
        sys.exit(f"fault: {args.flop} has no SI connection")

    # Declaration ahead of the first wire, the gate ahead of endmodule
    first_wire = next((i for i, line in enumerate(lines) if line.startswith(" wire ")), None)
    last_end = max((i for i, line in enumerate(lines) if line.strip() == "endmodule"), default=None)
    if first_wire is None or last_end is None:
        sys.exit(f"fault: {args.netlist} has no wire declaration or endmodule")
    gate = f" {FAULT_CELL} scan_fault (.A({si_net}), .B({args.link}), .Y({FAULT_NET}));"
    lines.insert(last_end, gate)
    lines.insert(first_wire, f" wire {FAULT_NET};")

    with open(args.copy, "w") as copy:
        copy.write("\n".join(lines))
    print(f"fault: {args.link} ORed into SI of {args.flop} (net {si_net.strip()})")


if __name__ == "__main__":
    main()
