#!/usr/bin/env python3
# ============================================================================
# power_split.py : sign-off power by SRAM, clock, flops and logic
# ============================================================================

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal_w", "switching_w", "leakage_w")

GROUPS = (
    ("sram", "SRAM macros (Liberty views)"),
    ("allowance", "SRAM allowance (macro_mw)"),
    ("clock", "Clock network"),
    ("sequential", "Sequential"),
    ("hold", "Hold buffers"),
    ("combinational", "Combinational logic"),
    ("physical", "Fill, tap and decap"),
)

# Relative error allowed between a sum and the figure that it must match
TOLERANCE = 1e-6


class Failure(Exception):
    pass


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * max(abs(value), abs(reference)) + 1e-15


def read_instances(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise Failure(f"{path} is empty")
    header = lines[0].split("\t")
    for column in COLUMNS:
        if column not in header:
            raise Failure(f"{path} has no column {column}")
    index = {column: header.index(column) for column in COLUMNS}

    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            row = {"cell": fields[index["cell"]]}
            for column in PARTS + ("total_w",):
                row[column] = float(fields[index[column]])
                if not math.isfinite(row[column]):
                    raise ValueError
        except ValueError:
            raise Failure(f"{path} line {number} not understood: {line[:120]}")
        name = fields[index["instance"]]
        if not name or not row["cell"]:
            raise Failure(f"{path} line {number} not understood: {line[:120]}")
        if name in rows:
            raise Failure(f"{path} line {number} repeats instance {name}")
        rows[name] = row
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


def read_groups(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    groups = {"clock": set(), "sequential": set()}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := re.fullmatch(r"GROUP (clock|sequential) (\S+)", line):
            groups[match[1]].add(match[2])
        elif re.fullmatch(r"CLOCK \S+ \S+ \d+", line) or re.match(r"\[(WARNING|INFO) ", line):
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise Failure(f"{path} line {number} not understood: {line[:120]}")
    if not finished:
        raise Failure(f"{path} has no SCRIPT FINISHED, so the timer session did not end")
    for group, names in groups.items():
        if not names:
            raise Failure(f"{path} names no {group} instance")
    return groups


def read_allowance(path, rows):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    with path.open("rb") as handle:
        milliwatts = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not isinstance(milliwatts, dict) or not milliwatts:
        raise Failure(f"{path} sets no power.macro_mw")
    allowance = {}
    for master, value in milliwatts.items():
        copies = [name for name, row in rows.items() if row["cell"] == master]
        if not copies or not isinstance(value, (int, float)) or value <= 0:
            raise Failure(f"power.macro_mw.{master} = {value} fits no macro of instances.tsv")
        allowance.update({name: value / 1e3 for name in copies})
    return allowance


def group_of(name, cell, groups):
    if cell.startswith("fakeram"):
        return "sram"
    if name in groups["clock"]:
        return "clock"
    if name in groups["sequential"]:
        return "sequential"
    if re.fullmatch(r"hold\d+", name.rsplit("/", 1)[-1]) or cell.startswith("HB"):
        return "hold"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical"
    return "combinational"


def split(rows, groups, allowance):
    for group, names in groups.items():
        if missing := sorted(names - rows.keys()):
            raise Failure(f"{len(missing)} {group} instances of clocks.log are not in instances.tsv, first {missing[0]}")

    broken = [name for name, row in rows.items() if not close(row["total_w"], math.fsum(row[part] for part in PARTS))]
    if broken:
        row = rows[broken[0]]
        raise Failure(f"totals do not add up at {len(broken)} of {len(rows)} instances, first {broken[0]}: total_w {row['total_w']:.6g} W,"
                      f" parts {math.fsum(row[part] for part in PARTS):.6g} W")

    table = {key: {"count": 0, **{column: [] for column in PARTS + ('total_w',)}} for key, _ in GROUPS}
    for name, row in rows.items():
        entry = table[group_of(name, row["cell"], groups)]
        entry["count"] += 1
        for column in PARTS + ("total_w",):
            entry[column].append(row[column])
    table["allowance"]["count"] = len(allowance)
    table["allowance"]["total_w"] = list(allowance.values())
    sums = {key: {column: math.fsum(values) if isinstance(values, list) else values for column, values in entry.items()}
            for key, entry in table.items()}

    instance_sum = math.fsum(row["total_w"] for row in rows.values())
    grouped = math.fsum(sums[key]["total_w"] for key, _ in GROUPS if key != "allowance")
    if sum(sums[key]["count"] for key, _ in GROUPS if key != "allowance") != len(rows) or not close(grouped, instance_sum):
        raise Failure(f"totals do not add up: the groups hold {grouped * 1e3:.6f} mW, the instances {instance_sum * 1e3:.6f} mW")
    return sums, instance_sum


def compare(path, sums, total):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    figures = json.loads(path.read_text()).get("figures", {})
    pairs = (
        ("power_mw", total),
        ("clock_power_mw", sums["clock"]["total_w"]),
        ("sequential_power_mw", sums["sequential"]["total_w"]),
        ("macro_power_mw", sums["sram"]["total_w"] + sums["allowance"]["total_w"]),
        ("combinational_power_mw", sums["hold"]["total_w"] + sums["combinational"]["total_w"] + sums["physical"]["total_w"]),
    )
    failures = []
    for figure, watts in pairs:
        reported = figures.get(figure)
        if not isinstance(reported, (int, float)):
            failures.append(f"{path} has no figure {figure}")
        elif not close(watts * 1e3, reported):
            failures.append(f"{figure} is {reported:.4f} mW in {path}, the split gives {watts * 1e3:.4f} mW")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Split sign-off power into SRAM, clock, sequential and logic.")
    parser.add_argument("--power", required=True, type=Path, help="sign-off power folder")
    parser.add_argument("--limits", type=Path, help="limits file whose power.macro_mw is added to each SRAM")
    parser.add_argument("--report", type=Path, help="sign-off report.json whose power figures must match")
    arguments = parser.parse_args()

    failures = []
    try:
        rows = read_instances(arguments.power / "instances.tsv")
        groups = read_groups(arguments.power / "clocks.log")
        allowance = read_allowance(arguments.limits, rows) if arguments.limits else {}
        sums, instance_sum = split(rows, groups, allowance)
    except Failure as failure:
        print(f"FAIL {failure}")
        print("POWER_SPLIT FAIL 1")
        return 1

    total = instance_sum + math.fsum(allowance.values())
    print(f"Power of {arguments.power}, in mW\n")
    print(f"{'Group':<28} {'Instances':>9} {'Internal':>10} {'Switching':>10} {'Leakage':>10} {'Total':>10} {'Share':>7}")
    for key, label in GROUPS:
        entry = sums[key]
        if key == "allowance" and not allowance:
            continue
        parts = [f"{'':>10}" if key == "allowance" else f"{entry[part] * 1e3:10.3f}" for part in PARTS]
        print(f"{label:<28} {entry['count']:>9} {' '.join(parts)} {entry['total_w'] * 1e3:10.3f}"
              f" {100 * entry['total_w'] / total:6.1f}%")
    print(f"{'Total':<28} {len(rows):>9} {'':>32} {total * 1e3:10.3f} {100.0:6.1f}%\n")

    print(f"NOTE sum of the {len(rows)} instances in instances.tsv: {instance_sum * 1e3:.3f} mW")
    if allowance:
        print(f"NOTE the limits add {math.fsum(allowance.values()) * 1e3:.3f} mW to {len(allowance)} SRAMs")
    print("NOTE clock network: every instance with an output that carries a clock in the power session's mode,"
          " as clocks.log lists it")
    print("NOTE SRAM power is an estimate from the macros' Liberty views")

    if arguments.report:
        try:
            failures += compare(arguments.report, sums, total)
        except (Failure, ValueError) as failure:
            failures.append(str(failure))
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        checked = f", as in {arguments.report}" if arguments.report else ""
        print(f"PASS the groups add up to {total * 1e3:.3f} mW{checked}")
    print("POWER_SPLIT PASS" if not failures else f"POWER_SPLIT FAIL {len(failures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
