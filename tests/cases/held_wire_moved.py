#!/usr/bin/env python3
"""Copy of a routed ECO's DEF with one wire of the first held net moved by one track."""

import re
import sys

source, touched_file, target, net_file = sys.argv[1:5]
touched = {line.split()[0] for line in open(touched_file) if line.strip()}
wire = re.compile(r"^(\s+NEW M[2-7] \( )(-?\d+) (-?\d+)( \) \( )(-?\d+|\*) (-?\d+|\*)( \)\s*)$")
lines = open(source).readlines()
net = None
moved = None
in_nets = False
for index, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets and line.startswith("    - "):
        net = line.split()[1]
    elif in_nets and net not in touched:
        found = wire.match(line)
        if found:
            head, x0, y0, middle, x1, y1, tail = found.groups()
            if y1 == "*":
                y0 = str(int(y0) + 36)
            else:
                x0 = str(int(x0) + 36)
                x1 = x1 if x1 == "*" else str(int(x1) + 36)
            lines[index] = f"{head}{x0} {y0}{middle}{x1} {y1}{tail}"
            moved = net
            print(f"held_wire_moved: {net}: {line.strip()} -> {lines[index].strip()}")
            break
if moved is None:
    sys.exit(f"{source}: no held net with a wire to move")
open(target, "w").writelines(lines)
open(net_file, "w").write(moved + "\n")
