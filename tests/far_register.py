#!/usr/bin/env python3
"""Placed layout with one register of the label-resolve loop moved to a die corner"""

import re
import sys

if len(sys.argv) != 3:
    print("far register: usage far_register.py PLACED_DEF OUTPUT_DEF")
    sys.exit(1)
with open(sys.argv[1]) as stream:
    definition = stream.read()

# Move the first running-label flop to the south-west corner of the core
pattern = re.compile(r"^(\s*- u_core\.u_merge\.cur_root\S* \S+ \+ PLACED )\( \d+ \d+ \)", re.M)
match = pattern.search(definition)
if not match:
    print("far register: no placed running-label register found")
    sys.exit(1)
definition = definition[:match.start()] + match.group(1) + "( 400000 400000 )" + definition[match.end():]
with open(sys.argv[2], "w") as stream:
    stream.write(definition)
print(f"far register: moved {match.group(1).split()[1]} to (400, 400) um in {sys.argv[2]}")
