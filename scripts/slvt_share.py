#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the standard cells
# ============================================================================

import argparse
import os
import re
import sys

CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_NAME = re.compile(r"^fakeram")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam", "specify", "initial", "always"}


def strip_comments(text):
    """Remove comments and attributes."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def netlist_counts(path, top):
    """Leaf cell counts of a Verilog netlist, with each module counted per instance."""
    with open(path) as handle:
        text = strip_comments(handle.read())

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.DOTALL):
        name = match.group(1).lstrip("\\")
        instances = []
        body = match.group(2)
        header_end = body.find(";")
        for statement in body[header_end + 1:].split(";"):
            tokens = statement.split()
            if len(tokens) < 2 or tokens[0] in KEYWORDS:
                continue
            instances.append(tokens[0].lstrip("\\"))
        modules[name] = instances
    if top not in modules:
        raise ValueError(f"module {top} is not defined in {path}")

    expanded = {}

    def expand(module, stack):
        if module in expanded:
            return expanded[module]
        if module in stack:
            raise ValueError(f"module {module} instantiates itself")
        total = {}
        for cell in modules[module]:
            if cell in modules:
                for leaf, number in expand(cell, stack | {module}).items():
                    total[leaf] = total.get(leaf, 0) + number
            else:
                total[cell] = total.get(cell, 0) + 1
        expanded[module] = total
        return total

    return expand(top, frozenset())


def database_counts(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    counts = {}
    for inst in chip.getBlock().getInsts():
        # Spare cells (spare_c*) are RVT by rule and carry no function, so
        # they are counted apart
        name = "spare" if inst.getName().startswith("spare_c") else inst.getMaster().getName()
        counts[name] = counts.get(name, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--odb")
    parser.add_argument("--top", default="luino_fba")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    path = args.netlist or args.odb
    if not os.path.isfile(path):
        print(f"FAIL {path} is missing")
        return 1

    # A database is read inside OpenROAD's own Python
    if args.odb:
        try:
            import odb  # noqa: F401
        except ImportError:
            os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash",
                                   os.path.abspath(__file__)] + sys.argv[1:])

    try:
        counts = netlist_counts(path, args.top) if args.netlist else database_counts(path)
    except (OSError, ValueError) as error:
        print(f"FAIL {path} could not be read: {error}")
        return 1

    flavours = {"R": 0, "L": 0, "SL": 0}
    macros = 0
    physical = 0
    unknown = []
    spares = counts.pop("spare", 0)
    for cell, number in sorted(counts.items()):
        match = CELL_NAME.match(cell)
        if MACRO_NAME.match(cell):
            macros += number
        elif match and PHYSICAL_ONLY.match(cell):
            physical += number
        elif match:
            flavours[match.group(1)] += number
        else:
            unknown.append(f"{cell} x{number}")

    cells = sum(flavours.values())
    print(f"source          {path}")
    print(f"standard cells  {cells}")
    print(f"RVT             {flavours['R']}")
    print(f"LVT             {flavours['L']}")
    print(f"SLVT            {flavours['SL']}")
    print(f"macros          {macros} (not counted)")
    print(f"tap and fill    {physical} (not counted)")
    print(f"spare cells     {spares} (not counted)")

    if unknown:
        print(f"FAIL cells of no known kind: {', '.join(unknown)}")
        return 1
    if cells == 0:
        print("FAIL no standard cells found")
        return 1
    share = 100.0 * flavours["SL"] / cells
    if share > args.limit:
        print(f"FAIL SLVT share {share:.1f}% is over {args.limit:.0f}%")
        return 1
    print(f"PASS SLVT share {share:.1f}% (limit {args.limit:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
