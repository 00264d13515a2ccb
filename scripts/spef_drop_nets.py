#!/usr/bin/env python3
"""Copy a SPEF without the given nets' parasitics.

An ECO round that changes a net leaves the extracted parasitics of its old
wiring in the SPEF under the same name. Read back, they put the whole old
wire on the driver's side of a net that a new buffer has split. The ECO's
stages drop those nets, so that the timer keeps its placement estimate for
them and the extracted values for every other net.

usage: spef_drop_nets.py IN.spef NETS.txt OUT.spef
NETS.txt holds one database net name a line. Names are compared without
their escapes, since the database and the SPEF escape differently.
Nets made by the round itself are in no SPEF yet and are only counted.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.stderr.write(__doc__)
        return 2
    source, names_file, target = argv[1:]
    with open(names_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    dropped_ids = set()
    found = set()
    in_map = False
    skipping = False
    nets = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                ident, _, name = line.strip().partition(" ")
                if plain(name) in wanted:
                    dropped_ids.add(ident)
                    found.add(plain(name))
            if line.startswith("*D_NET "):
                ident = line.split()[1]
                skipping = ident in dropped_ids
                if skipping:
                    nets += 1
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    print(f"spef_drop_nets: {nets} of {len(wanted)} nets dropped from {source}, "
          f"{len(wanted - found)} not in it (new)")
    if len(found) != nets:
        sys.stderr.write(f"spef_drop_nets: {len(found)} names matched but {nets} nets dropped\n")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
