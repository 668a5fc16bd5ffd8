#!/usr/bin/env python3
"""Copy of a netlist with the scan input of its middle scan flop moved onto the flop's D net."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

flops = list(re.finditer(r"^ SDF\w+ +(\\\S+|\w+) +\((.*?)\);", text, re.M | re.S))
flop = flops[len(flops) // 2]
connections = flop.group(2)
data = re.search(r"\.D\(([^()]*)\)", connections).group(1)
scan = re.search(r"\.SI\(([^()]*)\)", connections).group(1)
if data.strip() == scan.strip():
    sys.exit(f"{flop.group(1)}: D and SI are one net")

changed = connections.replace(f".SI({scan})", f".SI({data})")
text = text[:flop.start(2)] + changed + text[flop.end(2):]
open(target, "w").write(text)
print(f"scan input of {flop.group(1).strip()} moved from {scan.strip()} to {data.strip()}")
