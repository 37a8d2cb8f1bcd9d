#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files of one layout.

Lists every regular net that a change left with other wiring, that is new, or that is gone, as the
layout itself shows it. The router of an ECO round routes the nets that it is given and may also move
a neighbour's wires where a new cell takes its pin access, so the list that a round asks the router
for can be shorter than this one.

    net_changes.py --base BEFORE.def AFTER.def [--list OUT.txt]

A net counts as rerouted when its wiring (the text from ROUTED on) differs; as connected again when
only its connections differ. Special nets (supplies) are compared the same way and listed apart.
"""
import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def nets(path):
    """Return {(section, name): (connections, wiring)} for NETS and SPECIALNETS."""
    entries = {}
    section = None
    name = None
    lines = []

    def close():
        if name is None:
            return
        text = " ".join(lines)
        at = text.find("+ ROUTED")
        if at < 0:
            at = text.find("+ FIXED")
        if at < 0:
            at = text.find("+ COVER")
        connections = text if at < 0 else text[:at]
        wiring = "" if at < 0 else text[at:]
        entries[(section, name)] = (connections.strip(), wiring.strip())

    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if re.match(r"^NETS\s+\d+", line):
                section, name, lines = "net", None, []
                continue
            if re.match(r"^SPECIALNETS\s+\d+", line):
                section, name, lines = "special", None, []
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                close()
                section, name, lines = None, None, []
                continue
            if section is None:
                continue
            match = NET_START.match(line)
            if match:
                close()
                name, lines = match.group(1), [line[match.end():]]
            elif name is not None:
                lines.append(line)
    if not any(key[0] == "net" for key in entries):
        sys.exit(f"FAIL  no NETS section with nets in {path}")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="DEF before the change")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--list", help="file for the list of changed nets")
    args = parser.parse_args()

    before = nets(args.base)
    after = nets(args.after)
    rows = []
    for key in sorted(before.keys() | after.keys()):
        section, name = key
        if key not in after:
            rows.append((section, "removed", name))
        elif key not in before:
            rows.append((section, "added", name))
        elif before[key][1] != after[key][1]:
            kind = "rerouted, pins changed" if before[key][0] != after[key][0] else "rerouted, same pins"
            rows.append((section, kind, name))
        elif before[key][0] != after[key][0]:
            rows.append((section, "pins changed, same wiring", name))

    counts = {}
    for section, kind, _ in rows:
        counts[(section, kind)] = counts.get((section, kind), 0) + 1
    total = sum(1 for row in rows if row[0] == "net")
    print(f"nets changed {total}: " + ", ".join(
        f"{kind} {count}" for (section, kind), count in sorted(counts.items()) if section == "net"))
    special = [row for row in rows if row[0] == "special"]
    print(f"special nets changed {len(special)}" + "".join(f": {row[2]}" for row in special[:5]))
    if args.list:
        with open(args.list, "w") as out:
            out.write(f"# nets of {args.after} against {args.base}, written by scripts/net_changes.py\n")
            for section, kind, name in rows:
                out.write(f"{section:8} {kind:26} {name}\n")


if __name__ == "__main__":
    main()
