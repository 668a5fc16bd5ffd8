#!/usr/bin/env python3
"""Copy of a DEF with logic cells renamed to their SLVT twins until SLVT is a given share, just past 28%."""

import math
import re
import sys

source, target, share = sys.argv[1], sys.argv[2], float(sys.argv[3])
component = re.compile(r"^(\s*-\s+\S+\s+)(\S+?)_ASAP7_75t_(R|L|SL)\b")
lines = open(source).readlines()

logic = []
slvt = 0
in_components = False
for number, line in enumerate(lines):
    if line.startswith("COMPONENTS "):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        in_components = False
    match = component.match(line) if in_components else None
    if match and not match.group(2).startswith(("FILLER", "TAPCELL", "DECAP")):
        logic.append(number)
        slvt += match.group(3) == "SL"

wanted = math.ceil(share / 100 * len(logic)) - slvt
renamed = 0
for number in logic:
    if renamed >= wanted:
        break
    if not component.match(lines[number]).group(3) == "SL":
        lines[number] = component.sub(r"\1\2_ASAP7_75t_SL", lines[number], count=1)
        renamed += 1

open(target, "w").writelines(lines)
print(f"{renamed} of {len(logic)} logic cells renamed to SLVT, {slvt + renamed} SLVT in all")
