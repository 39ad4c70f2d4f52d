#!/usr/bin/env python3
"""Moves one Metal5 wire of a routed DEF onto TopMetal1."""
import sys

source, target = sys.argv[1], sys.argv[2]
done = False
with open(source) as reader, open(target, "w") as writer:
    in_nets = False
    for line in reader:
        if line.startswith("NETS"):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if in_nets and not done and "NEW Metal5 " in line:
            line = line.replace("NEW Metal5 ", "NEW TopMetal1 ", 1)
            done = True
        writer.write(line)
if not done:
    sys.exit("no Metal5 wire to move")
