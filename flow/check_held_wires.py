#!/usr/bin/env python3
"""Wiring of a metal-only ECO's DEF against its start: every net but the touched ones, and the base layers, held."""

import re
import sys
from collections import Counter

SECTION = re.compile(r"^(VIAS|NONDEFAULTRULES|REGIONS|COMPONENTMASKSHIFT|COMPONENTS|PINS|PINPROPERTIES|BLOCKAGES"
                     r"|SLOTS|FILLS|SPECIALNETS|NETS|SCANCHAINS|GROUPS|PROPERTYDEFINITIONS|STYLES)\b")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "RECT", "POLYGON", "VIA"}
WIRING_OPTIONS = {"SHAPE", "MASK", "STYLE"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_def(path):
    """Header lines, and each section as a dict of its statements by name (nets as token lists)."""
    header = []
    sections = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                found = SECTION.match(line)
                if found:
                    section = found[1]
                    sections[section] = {}
                else:
                    header.append(" ".join(words))
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section and not statement:
                section = None
                continue
            statement.extend(words)
            if statement[-1].endswith(";"):
                if statement[0] == "-":
                    name = statement[1]
                else:
                    name = f"{len(sections[section])}:{statement[0]}"
                sections[section][name] = statement
                statement = []
    return header, sections


def via_layers(tech_lef, sections):
    """Layers of each via of the technology LEF and of the DEF's VIAS section, the routing layers first"""
    layers = {}
    routing = set()
    name = None
    layer = None
    with open(tech_lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and name is None:
                layer = words[1]
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                routing.add(layer)
            elif len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = []
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
            elif name and len(words) >= 2 and words[0] == "LAYER":
                layers[name].append(words[1])
    for section in sections:
        for name, words in section.get("VIAS", {}).items():
            found = []
            for index, word in enumerate(words):
                if word == "LAYERS":
                    found += words[index + 1:index + 4]
                elif word in ("RECT", "POLYGON"):
                    found.append(words[index + 1])
            layers[name] = sorted(set(found), key=found.index)
    for name in layers:
        layers[name].sort(key=lambda layer: layer not in routing)
    return layers


def split_net(words):
    """Connections, other attributes and wiring statements of a net's tokens"""
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append(" ".join(words[index + 1:end]))
        index = end + 1
    attributes = []
    wiring = []
    words = words[index:]
    if words and words[-1].endswith(";"):
        words = words[:-1] + ([words[-1][:-1]] if words[-1] != ";" else [])
    current = None
    plus = False
    for word in words:
        if word == "+":
            plus = True
            continue
        if plus and current is not None and current[0] in WIRING and word in WIRING_OPTIONS:
            current += ["+", word]
        elif plus or current is None:
            current = [word]
            (wiring if word in WIRING else attributes).append(current)
        else:
            current.append(word)
        plus = False
    return sorted(connections), attributes, wiring


def point(words, index, last):
    """One ( x y [ext] ) from index, with * taken from the last point"""
    end = words.index(")", index)
    values = words[index + 1:end]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 and values[2] != "*" else None
    return (x, y, extension), end + 1


def regular_shapes(statement, vias):
    """Wires, vias, patches and virtual points of one regular wiring statement, as (layer, shape) pairs"""
    kind = statement[0]
    words = statement[1:]
    shapes = []
    index = 0
    layer = rule = None
    last = None
    mask = ""
    start = True
    while index < len(words):
        word = words[index]
        if start:
            layer, rule, last, mask, start = word, "", None, "", False
            index += 1
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                step = 1 if words[index] == "TAPER" else 2
                rule += " " + " ".join(words[index:index + step])
                index += step
            continue
        if word == "NEW":
            start = True
            index += 1
        elif word == "MASK":
            mask = words[index + 1]
            index += 2
        elif word == "(":
            here, index = point(words, index, last)
            if last is not None:
                ends = sorted([last, here], key=lambda p: (p[0], p[1]))
                shapes.append((layer, (kind, "wire", layer, rule.strip(), mask, *ends)))
            last, mask = here, ""
        elif word == "RECT":
            end = words.index(")", index)
            box = [int(value) for value in words[index + 2:end]]
            shapes.append((layer, (kind, "rect", layer, mask, last[0] + box[0], last[1] + box[1],
                                   last[0] + box[2], last[1] + box[3])))
            mask = ""
            index = end + 1
        elif word == "VIRTUAL":
            here, index = point(words, index + 1, last)
            shapes.append((layer, (kind, "virtual", here)))
            last = here
        else:
            orient = ""
            if index + 1 < len(words) and words[index + 1] in ORIENTS:
                orient = words[index + 1]
            layers = vias.get(word, [])
            for via_layer in layers or ["?"]:
                shapes.append((via_layer, (kind, "via", word, orient, mask, last[0], last[1])))
            metals = layers[:2]
            if layer in metals:
                layer = metals[1] if layer == metals[0] else metals[0]
            mask = ""
            index += 2 if orient else 1
    return shapes


def special_shapes(statement, vias):
    """Pieces of one special wiring statement, split at NEW, as (layer, piece) pairs"""
    kind = statement[0]
    pieces = [[]]
    for word in statement[1:]:
        if word == "NEW":
            pieces.append([])
        else:
            pieces[-1].append(word)
    shapes = []
    for piece in pieces:
        if not piece:
            continue
        text = (kind, " ".join(piece))
        layers = {piece[0]} if kind != "SHIELD" else {piece[1]}
        for word in piece:
            layers.update(vias.get(word, []))
        shapes += [(layer, text) for layer in sorted(layers)]
    return shapes


def net_shapes(words, vias, special):
    connections, attributes, wiring = split_net(words)
    shapes = Counter()
    for statement in wiring:
        if special:
            shapes.update(special_shapes(statement, vias))
        elif statement[0] != "NOSHIELD":
            shapes.update(regular_shapes(statement, vias))
        else:
            shapes.update([("?", tuple(statement))])
    return connections, attributes, shapes


def describe(shape):
    words = []
    for value in shape:
        if isinstance(value, tuple):
            words.append("( " + " ".join(str(part) for part in value if part is not None) + " )")
        elif value != "":
            words.append(str(value))
    return " ".join(words)


def layer_changes(before, after, changes):
    for (layer, _), count in (before - after).items():
        changes.setdefault(layer, [0, 0])[0] += count
    for (layer, _), count in (after - before).items():
        changes.setdefault(layer, [0, 0])[1] += count


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: check_held_wires.py START_DEF END_DEF TOUCHED_NETS TECH_LEF HELD_LAYERS")
    start_path, end_path, touched_path, tech_lef, held_layers = sys.argv[1:]
    held_layers = held_layers.replace(",", " ").split()
    touched = {line.split()[0] for line in open(touched_path) if line.strip()}
    start_header, start = read_def(start_path)
    end_header, end = read_def(end_path)
    vias = via_layers(tech_lef, [start, end])
    failures = []

    def fail(text):
        failures.append(text)
        print(f"check-held: FAIL: {text}")

    # base layers and the rest of the DEF
    if start_header != end_header:
        lines = [line for line in start_header if line not in set(end_header)]
        fail(f"the header differs, first at: {(lines or ['(order)'])[0]}")
    for section in sorted(set(start) | set(end)):
        if section in ("NETS", "SPECIALNETS"):
            continue
        before = start.get(section, {})
        after = end.get(section, {})
        gone = [name for name in before if name not in after]
        changed = [name for name in before if name in after and before[name] != after[name]]
        added = [name for name in after if name not in before]
        if section == "VIAS":
            added = []
        if gone or changed or added:
            names = (gone + changed + added)[:5]
            fail(f"{section}: {len(gone)} gone, {len(changed)} changed, {len(added)} added, such as {' '.join(names)}")
        else:
            print(f"check-held: {section}: {len(before)} the same")

    # supply nets
    changes = {}
    for name in sorted(set(start.get("SPECIALNETS", {})) | set(end.get("SPECIALNETS", {}))):
        before = start.get("SPECIALNETS", {}).get(name)
        after = end.get("SPECIALNETS", {}).get(name)
        if before == after:
            continue
        if before is None or after is None:
            fail(f"special net {name} is {'new' if before is None else 'gone'}")
            continue
        before_shapes = net_shapes(before, vias, True)
        after_shapes = net_shapes(after, vias, True)
        layer_changes(before_shapes[2], after_shapes[2], changes)
        if before_shapes != after_shapes:
            fail(f"special net {name} changed")
    print(f"check-held: SPECIALNETS: {len(start.get('SPECIALNETS', {}))} nets checked")

    # held and touched nets
    start_nets = start.get("NETS", {})
    end_nets = end.get("NETS", {})
    same = reordered = 0
    for name in sorted(set(start_nets) | set(end_nets)):
        before = start_nets.get(name)
        after = end_nets.get(name)
        if name in touched:
            if after is None:
                fail(f"touched net {name} is missing")
                continue
            before_shapes = net_shapes(before, vias, False) if before else ([], [], Counter())
            after_shapes = net_shapes(after, vias, False)
            layer_changes(before_shapes[2], after_shapes[2], changes)
            layers = sorted({layer for layer, _ in after_shapes[2]})
            print(f"check-held: touched {name}: {len(after_shapes[0])} pins, wiring on {' '.join(layers) or 'no layer'}")
            continue
        if before == after:
            same += 1
            continue
        if before is None or after is None:
            fail(f"held net {name} is {'new' if before is None else 'gone'}")
            continue
        before_shapes = net_shapes(before, vias, False)
        after_shapes = net_shapes(after, vias, False)
        if before_shapes == after_shapes:
            reordered += 1
            continue
        layer_changes(before_shapes[2], after_shapes[2], changes)
        if before_shapes[0] != after_shapes[0]:
            fail(f"held net {name} has other pins")
        elif before_shapes[1] != after_shapes[1]:
            fail(f"held net {name} has other attributes")
        else:
            lost = before_shapes[2] - after_shapes[2]
            new = after_shapes[2] - before_shapes[2]
            example = describe(next(iter(lost or new))[1])
            fail(f"held net {name}: wiring changed, {sum(lost.values())} shapes gone and {sum(new.values())} added,"
                 f" such as {example}")
    held = len(set(start_nets) - touched)
    print(f"check-held: {held} held nets, {same} the same, {reordered} with the same shapes in another order")
    missing = sorted(name for name in touched if name not in end_nets)
    if missing:
        fail(f"touched nets missing from the ECO: {' '.join(missing)}")

    # layers
    for layer in sorted(changes):
        gone, added = changes[layer]
        print(f"check-held: layer {layer}: {gone} shapes gone, {added} added")
    print(f"check-held: layers changed: {' '.join(sorted(changes)) or 'none'}")
    for layer in held_layers:
        if layer in changes:
            fail(f"layer {layer} changed")
    if failures:
        print(f"check-held: FAIL, {len(failures)} fault{'s' if len(failures) > 1 else ''}")
        return 1
    print(f"check-held: PASS, every held net and {' '.join(held_layers)} unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
