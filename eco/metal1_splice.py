#!/usr/bin/env python3
# ============================================================================
# metal1_splice.py : splice the changed nets' wiring into the patched DEF
# ============================================================================
"""Replace the changed nets of the patched DEF with their routed entries.

Every other line of the patched DEF is kept as written, so the wiring of
each net that the ECO leaves alone is release 1.2's, byte for byte.
"""

import argparse
import re
import sys


def net_entries(lines, wanted):
    """Entries of the NETS section for the wanted names: name -> (first, last)."""
    found = {}
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and line.startswith("    - "):
            name = line.split()[1]
            last = index
            while not lines[last].rstrip().endswith(";"):
                last += 1
            if name in wanted:
                found[name] = (index, last)
            index = last
        index += 1
    return found


def via_definitions(lines):
    """VIAS section: name -> lines."""
    result = {}
    inside = False
    name = None
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside and line.startswith("    - "):
            name = line.split()[1]
            result[name] = [line]
        elif inside and name:
            result[name].append(line)
    return result


def connections(lines, first, last):
    text = " ".join(lines[first:last + 1])
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", text)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = set(open(args.nets).read().split())
    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    old = net_entries(patched, names)
    new = net_entries(routed, names)
    for name in sorted(names):
        if name not in old or name not in new:
            sys.exit(f"FAIL metal1_splice: net {name} missing from the "
                     f"{'patched' if name not in old else 'routed'} DEF")
        if connections(patched, *old[name]) != connections(routed, *new[name]):
            sys.exit(f"FAIL metal1_splice: net {name} has other pins in the routed DEF")
        if "+ ROUTED" not in " ".join(routed[new[name][0]:new[name][1] + 1]):
            sys.exit(f"FAIL metal1_splice: net {name} has no wiring in the routed DEF")

    # Vias that the router generated
    known = via_definitions(patched)
    routed_vias = via_definitions(routed)
    used = set()
    for name in names:
        first, last = new[name]
        for line in routed[first:last + 1]:
            match = re.search(r"\)\s+([A-Za-z_][\w\[\]]*)\s*;?\s*$", line)
            if match and match.group(1) not in ("RECT",):
                used.add(match.group(1))
    added = [via for via in sorted(used) if via in routed_vias and via not in known]

    # Routed entries in place of the old ones
    out = []
    skip_until = -1
    firsts = {first: name for name, (first, _) in old.items()}
    for index, line in enumerate(patched):
        if index <= skip_until:
            continue
        if index in firsts:
            name = firsts[index]
            first, last = new[name]
            out.extend(routed[first:last + 1])
            skip_until = old[name][1]
            continue
        if added and line.startswith("VIAS "):
            count = int(line.split()[1]) + len(added)
            out.append(f"VIAS {count} ;")
            continue
        if added and line.startswith("END VIAS"):
            for via in added:
                out.extend(routed_vias[via])
        out.append(line)
    if added and not any(line.startswith("VIAS ") for line in patched):
        sys.exit("FAIL metal1_splice: the router made vias and the patched DEF has no VIAS section")
    open(args.out, "w").write("\n".join(out))
    print(f"metal1_splice: {len(names)} nets spliced, {len(added)} vias added")


if __name__ == "__main__":
    main()
