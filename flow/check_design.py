#!/usr/bin/env python3
# ============================================================================
# check_design.py : fail on loose constraints, bad macros, open supplies
# ============================================================================

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
SRAMS = ["fakeram7_128x64", "fakeram_256x128", "fakeram_256x64"]

# Messages from read_sdc that mean a name matched nothing
UNMATCHED = re.compile(r"(STA-\d+|ORD-\d+).*(not found|no matches|matches nothing)", re.IGNORECASE)


def slow_libraries():
    libraries = []
    for flavour in ("R", "L", "SL"):
        libraries += sorted(glob.glob(os.path.join(KIT, f"asap7sc7p5t_*_{flavour}VT_SS_nldm_*.lib*")))
    libraries += [os.path.join(KIT, f"{name}.lib") for name in SRAMS]
    return libraries


def run_mode(odb, sdc, mode, work, grid_only):
    os.makedirs(work, exist_ok=True)
    log_path = os.path.join(work, f"check_design_{mode}.log")
    environment = dict(os.environ,
                       CHECK_ODB=odb, CHECK_SDC=sdc, CHECK_MODE=mode,
                       CHECK_GRID_ONLY="1" if grid_only else "0",
                       CHECK_LIBS=" ".join(slow_libraries()))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "flow/check_design.tcl"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    with open(log_path, "w") as log:
        log.write(result.stdout)
        log.write(result.stderr)
    return result.returncode, result.stdout + result.stderr, log_path


SPARE_CLOCK = re.compile(r"^spare_c\d+_sdfh_\d+/CLK$")


def judge(mode, returncode, text):
    misses = []
    if returncode != 0 or "CHECK done" not in text:
        misses.append(f"{mode}: openroad stopped (exit {returncode})")

    for line in text.splitlines():
        if UNMATCHED.search(line):
            misses.append(f"{mode}: constraint matches nothing: {line.strip()}")

    setup = re.search(r"CHECK setup begin\n(.*?)CHECK setup end", text, re.DOTALL)
    if setup:
        lines = [line for line in setup.group(1).splitlines() if line.strip()]
        # Spare flops hold their clock pin low on purpose (flow/spares.tcl):
        # a list of unclocked register pins is accepted only when every pin
        # in it is such a spare clock pin.
        kept = []
        index = 0
        while index < len(lines):
            header = re.match(r"Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.", lines[index].strip())
            if header:
                count = int(header.group(1))
                pins = [line.strip() for line in lines[index + 1:index + 1 + count]]
                if len(pins) == count and all(SPARE_CLOCK.match(pin) for pin in pins):
                    print(f"NOTE {mode}: {count} unclocked register pins, all clock pins of spare flops "
                          f"tied low")
                    index += 1 + count
                    continue
            kept.append(lines[index])
            index += 1
        for line in kept:
            misses.append(f"{mode}: check_setup: {line.strip()}")

    for line in text.splitlines():
        if line.startswith("CHECK ") and not re.match(
                r"CHECK (sdc |setup |macros \d+|supplies open 0|done)", line):
            misses.append(f"{mode}: {line[6:]}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="FILE:MODE")
    parser.add_argument("--work", required=True)
    parser.add_argument("--grid-only", action="store_true",
                        help="trace the supply grid but not the cells' rails (before legalization)")
    arguments = parser.parse_args()

    # Modes run side by side, one thread each
    modes = [entry.rsplit(":", 1) for entry in arguments.sdc]
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(modes)) as pool:
        runs = [pool.submit(run_mode, arguments.odb, sdc, mode, arguments.work, arguments.grid_only) for sdc, mode in modes]
        results = [run.result() for run in runs]

    misses = []
    for (sdc, mode), (returncode, text, log_path) in zip(modes, results):
        found = judge(mode, returncode, text)
        print(f"{mode:6s} {'FAIL' if found else 'pass'}  ({log_path})")
        misses += found

    for miss in misses:
        print(f"  {miss}")
    print(f"check_design: {'FAIL' if misses else 'PASS'} on {arguments.odb}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
