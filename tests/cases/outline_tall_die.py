#!/usr/bin/env python3
"""Copy of a DEF with the die turned on its side, taller than wide."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
die = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", re.M)
if not die.search(text):
    sys.exit(f"{source}: no two-point DIEAREA")
text = die.sub(lambda m: f"DIEAREA ( {m[2]} {m[1]} ) ( {m[4]} {m[3]} ) ;", text, count=1)
open(target, "w").write(text)
print(die.search(text)[0])
