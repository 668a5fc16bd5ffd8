#!/usr/bin/env python3
# The metal-only patch applied to a gate-level netlist, for equivalence runs on part of it

import argparse
import re
import sys


def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("patch")
    parser.add_argument("out")
    parser.add_argument("--leave-out", default=None, help="groups of the patch, by regular expression, left unapplied")
    args = parser.parse_args()

    text = open(args.netlist).read()
    group = None
    applied = 0
    skipped = 0
    new_nets = set()
    for line in open(args.patch):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            match = re.match(r"#\s+(\S+):", line)
            if match:
                group = match.group(1)
            continue
        if args.leave_out and group and re.search(args.leave_out, group):
            skipped += 1
            continue
        if words[0] == "use":
            continue
        if words[0] != "connect" or len(words) != 4:
            sys.exit(f"eco-netlist: unreadable patch line: {line.strip()}")
        instance, pin, net = verilog_name(words[1]), words[2], verilog_name(words[3])
        match = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
        if not match:
            sys.exit(f"eco-netlist: no instance {words[1]} in {args.netlist}")
        end = text.find(");", match.end())
        body = text[match.start():end]
        body, count = re.subn(r"\." + pin + r"\((\\\S+\s|[^()\s]+)\)", f".{pin}({net})", body)
        if count == 0:
            body += f",\n    .{pin}({net})"
        text = text[:match.start()] + body + text[end:]
        if words[3].startswith("eco_"):
            new_nets.add(net)
        applied += 1

    header_end = text.find(";", text.find("module")) + 1
    declarations = "".join(f"\n  wire {net};" for net in sorted(new_nets))
    text = text[:header_end] + declarations + text[header_end:]
    open(args.out, "w").write(text)
    print(f"eco-netlist: {applied} edits applied, {skipped} left out, {len(new_nets)} new nets")


if __name__ == "__main__":
    main()
