#!/usr/bin/env python3
# ===========================================================================
# eco_hold_splice.py
# Routed changed nets spliced into the edited layout
# ===========================================================================
"""Takes the wiring of the changed nets from the held copy's routed DEF and puts it into the edited DEF,
whose other nets keep their released wiring as it was. Vias that the router made are added to VIAS."""

import argparse
import re
import sys


def sections(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = text.index(f"\nEND {name}\n", start.end())
    return start, end


def entries(body):
    """Net or via entries of a section body, by name, each up to its closing semicolon"""
    found = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", body, re.M | re.S):
        found[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return found, order


def wire_lengths(entry):
    """Wire length of a DEF net entry by layer, in microns"""
    lengths = {}
    for layer, points in re.findall(r"(?:ROUTED|NEW) (\w+) ((?:\( [^)]* \) ?)+)", entry):
        coordinates = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
        previous = None
        for x, y in coordinates:
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / 1000.0
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True, help="length and layers of each changed net")
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip()]
    edited = open(args.edited).read()
    routed = open(args.routed).read()

    def_name = lambda name: name.replace("[", "\\[").replace("]", "\\]")

    routed_start, routed_end = sections(routed, "NETS")
    routed_nets, _ = entries(routed[routed_start.end():routed_end])
    edited_start, edited_end = sections(edited, "NETS")
    body = edited[edited_start.end():edited_end]
    edited_nets, order = entries(body)

    # -----------------------------------------------------------------------
    # Nets
    # -----------------------------------------------------------------------
    spliced = 0
    for name in changed:
        key = def_name(name) if def_name(name) in edited_nets else name
        if key not in edited_nets or key not in routed_nets:
            sys.exit(f"eco_hold_splice: net {name} is missing from the edited or the routed DEF")
        if "+ ROUTED" in edited_nets[key]:
            sys.exit(f"eco_hold_splice: net {name} still has wiring in the edited DEF")
        old_pins = re.findall(r"\( (\S+ \S+) \)", edited_nets[key].split("+")[0])
        new_pins = re.findall(r"\( (\S+ \S+) \)", routed_nets[key].split("+")[0])
        if sorted(old_pins) != sorted(new_pins):
            sys.exit(f"eco_hold_splice: net {name} has other pins in the routed DEF")
        if "+ ROUTED" not in routed_nets[key] and len(new_pins) > 1:
            sys.exit(f"eco_hold_splice: net {name} was not routed")
        edited_nets[key] = routed_nets[key]
        spliced += 1
    new_body = "\n".join(edited_nets[name] for name in order)

    # -----------------------------------------------------------------------
    # Vias
    # -----------------------------------------------------------------------
    added = []
    out = edited[:edited_start.end()] + new_body + edited[edited_end:]
    if re.search(r"^VIAS \d+ ;", routed, re.M):
        via_start, via_end = sections(routed, "VIAS")
        routed_vias, via_order = entries(routed[via_start.end():via_end])
        if re.search(r"^VIAS \d+ ;", out, re.M):
            own_start, own_end = sections(out, "VIAS")
            own_vias, own_order = entries(out[own_start.end():own_end])
        else:
            own_vias, own_order = {}, []
        used = set(re.findall(r"\s(\S+)\s*(?:\n|$| NEW| ;)", new_body))
        for name in via_order:
            if name not in own_vias and name in used:
                own_vias[name] = routed_vias[name]
                own_order.append(name)
                added.append(name)
        if added:
            via_text = f"VIAS {len(own_order)} ;\n" + "\n".join(own_vias[name] for name in own_order) + "\nEND VIAS\n"
            if re.search(r"^VIAS \d+ ;", out, re.M):
                own_start, own_end = sections(out, "VIAS")
                out = out[:own_start.start()] + via_text + out[own_end + len("\nEND VIAS\n"):]
            else:
                anchor = re.search(r"^COMPONENTS \d+ ;", out, re.M).start()
                out = out[:anchor] + via_text + out[anchor:]

    open(args.out, "w").write(out)
    with open(args.report, "w") as report:
        report.write(f"{'net':<36} {'pins':>4} {'um':>8}  {'met1':>7} {'met2':>7} {'met3':>7} {'met4':>7} {'met5':>7}\n")
        for name in changed:
            key = def_name(name) if def_name(name) in edited_nets else name
            lengths = wire_lengths(edited_nets[key])
            pins = len(re.findall(r"\( (\S+ \S+) \)", edited_nets[key].split("+")[0]))
            report.write(f"{name:<36} {pins:>4} {sum(lengths.values()):8.1f}  " +
                         " ".join(f"{lengths.get(layer, 0.0):7.1f}" for layer in ("met1", "met2", "met3", "met4", "met5")) + "\n")
    print(f"eco_hold_splice: {spliced} nets spliced, {len(added)} vias added")


if __name__ == "__main__":
    main()
