#!/usr/bin/env python3
# Changed nets and layers of a metal-only change

import argparse
import re
import sys


def read_vias(lef_paths, def_text):
    """Map each via name to the layers that it draws."""
    vias = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.M | re.S):
            vias[name] = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)))
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section.group(1), re.M | re.S):
            layers = re.findall(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            layers += [(layer,) for layer in re.findall(r"\+\s*RECT\s+(\S+)", body)]
            vias[name] = sorted(set(layer for group in layers for layer in group))
    return vias


def read_nets(def_text):
    """Return each regular net's pins and routing text."""
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", def_text, re.M | re.S)
    if not section:
        sys.exit("layers: no NETS section")
    nets = {}
    for entry in re.split(r";\s*\n", section.group(1)):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        head = entry.split("+", 1)[0]
        name = head.split()[1]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        routing = ""
        match = re.search(r"\+\s*ROUTED(.*)", entry, re.S)
        if match:
            routing = " ".join(match.group(1).split())
        nets[name] = (pins, routing)
    return nets


def routing_shapes(routing, vias, metals):
    """Give each layer that a net's routing draws the pieces drawn on it."""
    shapes = {}
    for piece in re.split(r"\bNEW\b", routing):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layers = set()
        if tokens[0] in metals:
            layers.add(tokens[0])
        for token in tokens:
            if token in vias:
                layers.update(vias[token])
        for layer in layers:
            shapes.setdefault(layer, set()).add(" ".join(tokens))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("changed_def")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()

    # Read both layouts
    print(f"layers: read {args.base_def} and {args.changed_def}")
    base_text = open(args.base_def).read()
    changed_text = open(args.changed_def).read()
    vias = read_vias(args.lef, changed_text)
    vias.update(read_vias([], base_text))
    metals = {f"M{i}" for i in range(1, 10)}
    base = read_nets(base_text)
    changed = read_nets(changed_text)

    # Compare net by net
    rerouted = []
    rewired = []
    layers = set()
    for name in sorted(set(base) | set(changed)):
        old = base.get(name, ((), ""))
        new = changed.get(name, ((), ""))
        if old[0] != new[0]:
            rewired.append(name)
        if old[1] != new[1]:
            rerouted.append(name)
            old_shapes = routing_shapes(old[1], vias, metals)
            new_shapes = routing_shapes(new[1], vias, metals)
            for layer in set(old_shapes) | set(new_shapes):
                if old_shapes.get(layer) != new_shapes.get(layer):
                    layers.add(layer)
    held = [name for name in rerouted if name not in rewired]

    # Report
    order = sorted(layers, key=lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer.startswith("V")))
    with open(args.report, "w") as report:
        report.write(f"nets_with_new_pins {len(rewired)}\n")
        report.write(f"nets_rerouted {len(rerouted)}\n")
        report.write(f"nets_rerouted_without_new_pins {len(held)}\n")
        report.write(f"layers_changed {' '.join(order)}\n")
        report.write(f"masks_changed {len(order)}\n")
        for name in held:
            report.write(f"held_net_rerouted {name}\n")
    with open(args.nets, "w") as listing:
        for name in rerouted:
            listing.write(name + "\n")
    print(f"layers: {len(rerouted)} nets rerouted, {len(rewired)} with new pins, layers {' '.join(order)}")
    if held:
        sys.exit(f"layers: {len(held)} nets without new pins were rerouted, first {held[0]}")


if __name__ == "__main__":
    main()
