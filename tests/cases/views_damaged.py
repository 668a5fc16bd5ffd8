#!/usr/bin/env python3
"""Copy of a views folder with one view damaged: an empty SPEF, a LEF pin or a model's arcs removed, or a fast model of the slow corner."""

import os
import re
import sys

source, target, damage = sys.argv[1:4]
port = sys.argv[4] if len(sys.argv) > 4 else "enq_valid"
top = os.environ.get("TOP", "sfq_slice")
os.makedirs(target, exist_ok=True)
for name in os.listdir(source):
    path = os.path.join(source, name)
    link = os.path.join(target, name)
    if os.path.isfile(path) and not os.path.lexists(link):
        os.symlink(os.path.abspath(path), link)


def replace(name, text):
    path = os.path.join(target, name)
    os.remove(path)
    with open(path, "w") as file:
        file.write(text)


def read(name):
    with open(os.path.join(source, name)) as file:
        return file.read()


if damage == "spef_empty":
    replace(f"{top}.spef", "")
    print(f"{top}.spef emptied")

elif damage == "lef_pin":
    lef = read(f"{top}.lef")
    pin = re.compile(rf"^  PIN {re.escape(port)}\n.*?^  END {re.escape(port)}\n", re.S | re.M)
    lef, count = pin.subn("", lef)
    replace(f"{top}.lef", lef)
    print(f"{count} PIN {port} taken out of {top}.lef")

elif damage == "lib_arcs":
    lines = read(f"{top}_FF.lib").splitlines(keepends=True)
    kept = []
    depth = 0
    removed = 0
    for line in lines:
        if depth == 0 and line.strip() == "timing() {":
            depth = 1
            removed += 1
            continue
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        kept.append(line)
    replace(f"{top}_FF.lib", "".join(kept))
    print(f"{removed} timing groups taken out of {top}_FF.lib")

elif damage == "fast_as_slow":
    slow = read(f"{top}_SS.lib").replace(f"library ({top}_SS)", f"library ({top}_FF)")
    replace(f"{top}_FF.lib", slow)
    print(f"{top}_FF.lib replaced by the SS model")

else:
    sys.exit(f"unknown damage {damage}")
