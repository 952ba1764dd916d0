#!/usr/bin/env python3
# ============================================================================
# check_views.py : read-back of the block's hand-off views
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
DESIGN = "luino_fba"
WRAPPER_TOP = "luino_fba_wrapper"
MODES = ("func", "shift")
SHIFT_MODEL_NOTE = [("NOTE", "shift mode is not checked on the models, which are written in functional "
                              "mode only (scan_clk has no arc)")]
CORNERS = ("slow", "fast")
SUBCHECKS = ("gds", "lef", "liberty", "sdc", "spef", "spares")
PLATFORM_KEYS = ("PLATFORM_DIR", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "SLOW_LIB_FILES",
                 "FAST_LIB_FILES", "ADDITIONAL_LIBS", "PLACE_SITE", "MAKE_TRACKS", "GDS_ALLOW_EMPTY")
VIEW_SUFFIXES = (".gds", ".lef", ".v", "_pins.tcl", "_func.sdc", "_shift.sdc", "_model_func.sdc",
                 "_slow.lib", "_fast.lib", "_slow.spef", "_fast.spef", "_spares.txt")
# Orientations as the database names them, and as DEF does
DEF_ORIENT = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E",
              "MXR90": "FW", "MYR90": "FE"}

# Words of an OpenSTA or OpenROAD message about an object that a file names
# and the design lacks
UNMATCHED = re.compile(r"not found|no such|unknown|does not exist|not defined|no match", re.IGNORECASE)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def view(handoff, suffix):
    return os.path.join(handoff, DESIGN + suffix)


def read_platform(path):
    """Kit settings as ORFS prints them, one 'NAME: value' line each."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\w+): ?(.*)$", line.rstrip("\n"))
            if match and match.group(1) in PLATFORM_KEYS:
                settings[match.group(1)] = match.group(2).strip()
    missing = [key for key in PLATFORM_KEYS if key not in settings]
    empty = [key for key in PLATFORM_KEYS if key in settings and not settings[key]
             and key != "GDS_ALLOW_EMPTY"]
    if missing or empty:
        raise ValueError(f"{path} lacks {' '.join(missing + empty)}")
    return settings


def netlist_ports(path):
    """Direction, range and name of each port of the block module."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+" + DESIGN + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.DOTALL)
    if not module:
        raise ValueError(f"module {DESIGN} is not defined in {path}")
    header = [name.strip() for name in module.group(1).split(",")]
    declared = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;",
                             module.group(2), re.MULTILINE):
        declared[match.group(3)] = (match.group(1), (match.group(2) or "").strip())
    undeclared = [name for name in header if name not in declared]
    if not header or undeclared:
        raise ValueError(f"ports of {DESIGN} without a declaration in {path}: {undeclared[:3]}")
    return [(declared[name][0], declared[name][1], name) for name in header]


def write_wrapper(ports, path):
    lines = [f"module {WRAPPER_TOP} ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  {DESIGN} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
class Session:
    def __init__(self, name, subcheck, tool, script, environment, out):
        self.name = name
        self.subcheck = subcheck
        self.tool = tool
        self.script = script
        self.environment = environment
        self.log = os.path.join(out, name + ".log")
        self.results = []
        self.figures = {}
        self.seconds = 0.0

    def command(self):
        if self.tool == "klayout":
            defines = []
            for key, value in self.environment.items():
                defines += ["-rd", f"{key}={value}"]
            return ["klayout", "-zz", "-r", self.script] + defines
        return [self.tool, "-no_init", "-no_splash", "-exit", "-threads", "1", self.script]

    def run(self, timeout):
        environment = dict(os.environ)
        environment.update({key: str(value) for key, value in self.environment.items()})
        start = time.time()
        with open(self.log, "w") as log:
            try:
                process = subprocess.Popen(self.command(), stdout=log, stderr=subprocess.STDOUT,
                                           stdin=subprocess.DEVNULL, env=environment,
                                           start_new_session=True)
            except OSError as error:
                self.add("FAIL", f"{self.tool} could not be started: {error}")
                return self
            try:
                code = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                code = None
        self.seconds = time.time() - start
        try:
            self.judge(code, timeout)
        except (OSError, ValueError) as error:
            self.add("FAIL", f"the log could not be judged: {error}")
        return self

    def add(self, kind, message):
        self.results.append((kind, message))

    def judge(self, code, timeout):
        """Every line of the log is a result, a known tool message or a problem."""
        known = known_messages(self.tool, self.environment.get("PLATFORM_DIR", "/nonexistent"))
        step = "start"
        done = False
        unmatched = []
        unparsed = []
        in_list = False
        with open(self.log, errors="replace") as log:
            lines = log.read().splitlines()
        for line in lines:
            result = re.match(r"^VIEWS (PASS|FAIL|NOTE|STEP|FIGURE|DONE) ?(.*)$", line)
            if result:
                in_list = False
                kind, text = result.groups()
                if kind == "STEP":
                    step = text
                elif kind == "DONE":
                    done = True
                elif kind == "FIGURE":
                    name, _, value = text.partition(" ")
                    self.figures[name] = value
                else:
                    self.add(kind, text)
                continue
            if in_list and re.match(r"^  \w+_ASAP7_75t_(R|L|SL)$", line):
                continue
            in_list = False
            if not line.strip():
                continue
            if any(pattern.match(line) for pattern in known):
                in_list = "ORD-2056" in line
                continue
            if self.tool == "sta" and re.match(r"^Warning 347: \S+ line \d+, current_design for other "
                                               r"than top cell not supported\.$", line):
                self.add("NOTE", f"the SDC's current_design names the block, not the top {WRAPPER_TOP}, "
                                 "and is ignored there")
                continue
            if UNMATCHED.search(line):
                unmatched.append((step, line))
            else:
                unparsed.append((step, line))
        for problems, what in ((unmatched, "on missing or unknown objects"),
                               (unparsed, "outside the expected output")):
            for name in steps_of(problems):
                messages = [line for step_name, line in problems if step_name == name]
                kinds = {}
                for line in messages:
                    quoted = re.search(r"\b(\w+) '[^']*' not found", line)
                    if quoted:
                        kinds[quoted.group(1)] = kinds.get(quoted.group(1), 0) + 1
                named = ", ".join(f"{number} {kind}" for kind, number in sorted(kinds.items()))
                self.add("FAIL", f"{short(name)}: {counted(len(messages), 'tool message')} {what}"
                                 + (f" ({named} named)" if named else "") + f", first: {messages[0]}")
                for line in messages[1:3]:
                    self.add("NOTE", f"{short(name)}: also {line}")
        if code is None:
            self.add("FAIL", f"timed out after {timeout} s in '{short(step)}'")
        elif code != 0:
            self.add("FAIL", f"{self.tool} exited with code {code} in '{short(step)}'")
        elif not done:
            self.add("FAIL", f"the session ended in '{short(step)}' before its last step")

    def failed(self):
        return sum(1 for kind, _ in self.results if kind == "FAIL")


def steps_of(problems):
    """Steps in the order of their first problem."""
    return list(dict.fromkeys(step for step, _ in problems))


def short(step):
    return " ".join(os.path.basename(word) if "/" in word else word for word in step.split())


def known_messages(tool, platform):
    """Tool messages that a clean read of the kit itself prints."""
    kit = re.escape(platform)
    if tool == "openroad":
        return [re.compile(pattern) for pattern in (
            r"^\[INFO ODB-0227\] LEF file: \S+, created \d+ (layers, \d+ vias|library cells)$",
            r"^\[INFO ODB-0394\] Duplicate site \w+ in \w+ already seen in \w+$",
            rf"^\[WARNING STA-1212\] {kit}/\S+ line \d+, timing group from output port\.$",
            r"^\[WARNING ORD-2056\] The following \d+ liberty cell\(s\) do not have LEF masters "
            r"and will be marked as dont-use:$",
            r"^\[INFO IFP-0\d{3}\] ",
        )]
    if tool == "sta":
        return [re.compile(rf"^Warning 1212: {kit}/\S+ line \d+, timing group from output port\.$")]
    return []


def plan(arguments, platform, out):
    handoff = arguments.handoff
    libraries = {"slow": platform["SLOW_LIB_FILES"].split(), "fast": platform["FAST_LIB_FILES"].split()}
    sram = set(platform["ADDITIONAL_LIBS"].split())
    common = {"VIEWS_DESIGN": DESIGN, "PLATFORM_DIR": platform["PLATFORM_DIR"]}
    sessions = []

    def add(name, subcheck, tool, script, **environment):
        if subcheck in arguments.only:
            sessions.append(Session(name, subcheck, tool, os.path.join(HERE, script),
                                    dict(common, **environment), out))

    add("die", "gds", "openroad", "die.tcl", VIEWS_ROUTED_DB=arguments.routed_db)
    if "gds" in arguments.only:
        sessions.append(Session("gds", "gds", "klayout", os.path.join(HERE, "gds.py"),
                                {"gds": view(handoff, ".gds"), "design": DESIGN,
                                 "allow_empty": platform["GDS_ALLOW_EMPTY"]}, out))

    add("lef", "lef", "openroad", "lef_pins.tcl",
        VIEWS_ROUTED_DB=arguments.routed_db,
        VIEWS_TECH_LEF=platform["TECH_LEF"],
        VIEWS_CELL_LEFS=" ".join([platform["SC_LEF"]] + platform["ADDITIONAL_LEFS"].split()),
        VIEWS_LIBS=" ".join(libraries["slow"]),
        VIEWS_LEF=view(handoff, ".lef"),
        VIEWS_NETLIST=view(handoff, ".v"),
        VIEWS_PINS=view(handoff, "_pins.tcl"),
        VIEWS_SITE=platform["PLACE_SITE"],
        VIEWS_TRACKS=platform["MAKE_TRACKS"])

    # The models are written in functional mode only, so shift mode has no
    # model to read its constraints on.
    for corner in CORNERS:
        add(f"model_{corner}_func", "liberty", "sta", "model.tcl",
            VIEWS_LIBERTY=view(handoff, f"_{corner}.lib"),
            VIEWS_LIBS=" ".join(path for path in libraries[corner] if path not in sram),
            VIEWS_WRAPPER=os.path.join(out, WRAPPER_TOP + ".v"),
            VIEWS_WRAPPER_TOP=WRAPPER_TOP,
            VIEWS_SDC=view(handoff, "_model_func.sdc"),
            VIEWS_REPORT=os.path.join(out, f"model_{corner}_func_checks.rpt"))

    for mode in MODES:
        add(f"sdc_{mode}", "sdc", "sta", "netlist_sdc.tcl",
            VIEWS_LIBS=" ".join(libraries["slow"]),
            VIEWS_NETLIST=view(handoff, ".v"),
            VIEWS_SDC=view(handoff, f"_{mode}.sdc"),
            VIEWS_REPORT=os.path.join(out, f"sdc_{mode}_checks.rpt"))

    for corner in CORNERS:
        add(f"spef_{corner}", "spef", "sta", "spef.tcl",
            VIEWS_CORNER=corner,
            VIEWS_LIBS=" ".join(libraries[corner]),
            VIEWS_NETLIST=view(handoff, ".v"),
            VIEWS_SDC=view(handoff, "_func.sdc"),
            VIEWS_SPEF=view(handoff, f"_{corner}.spef"),
            VIEWS_REPORT=os.path.join(out, f"spef_{corner}_annotation.rpt"))
    return sessions


# ----------------------------------------------------------------------------
# Checks across sessions
# ----------------------------------------------------------------------------
def compare_die(sessions):
    """The layout's extent must be the routed die."""
    figures = {session.name: session.figures for session in sessions}
    die = figures.get("die", {}).get("die_box_um")
    bbox = figures.get("gds", {}).get("gds_bbox_um")
    if "gds" not in figures:
        return []
    if not die or not bbox:
        return [("FAIL", "the layout extent or the routed die was not reported")]
    if [round(float(value), 3) for value in die.split()] == [round(float(value), 3) for value in bbox.split()]:
        return [("PASS", f"the layout extent ({bbox}) um is the routed die")]
    return [("FAIL", f"the layout extent ({bbox}) um differs from the routed die ({die}) um")]


def compare_parasitics(handoff):
    """Same parasitics in both corners, apart from the date line."""
    paths = [view(handoff, f"_{corner}.spef") for corner in CORNERS]
    if not all(os.path.isfile(path) for path in paths):
        return []
    with open(paths[0], errors="replace") as slow, open(paths[1], errors="replace") as fast:
        for slow_line, fast_line in zip(slow, fast):
            if slow_line != fast_line and not slow_line.startswith("*DATE"):
                return []
        if slow.readline() or fast.readline():
            return []
    return [("NOTE", "the slow and fast SPEF hold the same parasitics, because the kit has one "
                     "extraction rule file")]


def read_spare_list(path):
    """Spares of the hand-off list: name -> (master, x, y, orientation, {pin: level}, {pin: net}).

    An unused spare gives the level that holds each input; one marked 'used'
    gives the net on each pin instead, '-' for none.
    """
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) < 5:
                raise ValueError(f"{path}:{number}: fewer than five fields")
            name, master, x, y, orient = words[:5]
            levels = {}
            nets = {}
            used = words[5:6] == ["used"]
            for held in words[6:] if used else words[5:]:
                pin, _, value = held.partition("=")
                if used and pin and value:
                    nets[pin] = None if value == "-" else value
                elif not used and value in ("0", "1"):
                    levels[pin] = value
                else:
                    raise ValueError(f"{path}:{number}: '{held}' is not "
                                     f"{'PIN=NET' if used else 'PIN=0 or PIN=1'}")
            if used and not nets:
                raise ValueError(f"{path}:{number}: a used spare without its pins' nets")
            spares[name] = (master, float(x), float(y), orient, levels, nets)
    if not spares:
        raise ValueError(f"{path} lists no spare")
    return spares


def plain_name(name):
    """A net name without the escapes that DEF and the database put before brackets."""
    return name.replace("\\", "")


def read_def_spares(path):
    """Spare components and every net connection to a spare pin in a DEF."""
    units = None
    components = {}
    connections = {}
    section = None
    statement = []
    pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path, errors="replace") as handle:
        for line in handle:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
                continue
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                statement = []
                continue
            if section is None:
                continue
            if text.startswith("- "):
                statement = [text]
            elif statement:
                statement.append(text)
            if not statement or not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            words = whole.split()
            if section == "components":
                if words[1].startswith("spare_c"):
                    placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", whole)
                    components[words[1]] = (words[2], placed.groups() if placed else None)
            else:
                net = words[1]
                head = whole.split("+", 1)[0]
                for inst, pin in pin_pattern.findall(head):
                    if inst.startswith("spare_c"):
                        connections.setdefault((inst, pin), []).append(net)
    if units is None:
        raise ValueError(f"{path} gives no UNITS DISTANCE MICRONS")
    return units, components, connections


def check_spares(handoff, routed_def):
    """The hand-off spare list against the routed DEF."""
    results = []
    try:
        listed = read_spare_list(view(handoff, "_spares.txt"))
        units, components, connections = read_def_spares(routed_def)
    except (OSError, ValueError) as error:
        return [("FAIL", str(error))]
    problems = []
    for name in sorted(set(components) - set(listed)):
        problems.append(f"{name} is a spare in the routed DEF but not in the list")
    for name, (master, x, y, orient, levels, nets_used) in sorted(listed.items()):
        if name not in components:
            problems.append(f"{name} of the list is not in the routed DEF")
            continue
        def_master, placed = components[name]
        if def_master != master:
            problems.append(f"{name} is a {def_master} in the routed DEF, the list gives {master}")
        if placed is None:
            problems.append(f"{name} is not placed in the routed DEF")
        else:
            _, def_x, def_y, def_orient = placed
            if (int(def_x), int(def_y)) != (round(x * units), round(y * units)) \
                    or def_orient != DEF_ORIENT.get(orient, orient):
                problems.append(f"{name} is at ({int(def_x) / units:.3f}, {int(def_y) / units:.3f}) "
                                f"{def_orient} in the routed DEF, the list gives ({x:.3f}, {y:.3f}) "
                                f"{DEF_ORIENT.get(orient, orient)}")
        cluster = name.split("_")[1]
        for pin, level in levels.items():
            nets = connections.get((name, pin), [])
            want = f"spare_{cluster}_{'one' if level == '1' else 'zero'}"
            if nets != [want]:
                problems.append(f"{name}/{pin} is on {', '.join(nets) or 'no net'} in the routed DEF, "
                                f"the list ties it to {level} ({want})")
        for pin, net in nets_used.items():
            nets = [plain_name(other) for other in connections.get((name, pin), [])]
            if nets != ([plain_name(net)] if net else []):
                problems.append(f"{name}/{pin} is on {', '.join(nets) or 'no net'} in the routed DEF, "
                                f"the list gives {net or 'none'}")
    # No pin of a spare but its listed pins and its own tie's output is on a net
    listed_pins = {(name, pin) for name, entry in listed.items() for pin in list(entry[4]) + list(entry[5])}
    for (inst, pin), nets in sorted(connections.items()):
        if (inst, pin) in listed_pins:
            continue
        if "_tie_" in inst:
            tie = inst.rsplit("_", 1)[1]
            want = f"spare_{inst.split('_')[1]}_{tie}"
            if nets == [want]:
                continue
        problems.append(f"{inst}/{pin} is on {', '.join(nets)} in the routed DEF, which the list does not give")
    for text in problems[:20]:
        results.append(("FAIL", text))
    if len(problems) > 20:
        results.append(("FAIL", f"{len(problems) - 20} more differences"))
    if not problems:
        in_use = sum(1 for entry in listed.values() if entry[5])
        results.append(("PASS", f"{len(listed)} spares of the list stand in the routed DEF with their "
                                f"master, place and ties" + (f", {in_use} in use on the listed nets" if in_use else "")))
    return results


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off views with the tools that use them.")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--routed-db", required=True, help="routed database the views were written from")
    parser.add_argument("--routed-def", help="routed DEF the spare list is read back against")
    parser.add_argument("--platform", required=True, help="kit settings printed by ORFS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", default=",".join(SUBCHECKS), help="comma-separated sub-checks")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one tool session")
    arguments = parser.parse_args()
    arguments.only = [name for name in arguments.only.split(",") if name]
    unknown = [name for name in arguments.only if name not in SUBCHECKS]
    if unknown or not arguments.only:
        parser.error(f"sub-checks are {', '.join(SUBCHECKS)}")
    os.makedirs(arguments.out, exist_ok=True)

    summary_path = os.path.join(arguments.out, "views_readback.txt")
    open(summary_path, "w").close()

    def emit(line):
        print(line, flush=True)
        with open(summary_path, "a") as summary:
            summary.write(line + "\n")

    # Views present
    wanted = {"gds": [".gds"], "lef": [".lef", ".v", "_pins.tcl"],
              "liberty": ["_slow.lib", "_fast.lib", "_model_func.sdc", ".v"],
              "sdc": [".v", "_func.sdc", "_shift.sdc"], "spef": [".v", "_func.sdc", "_slow.spef", "_fast.spef"],
              "spares": ["_spares.txt"]}
    problems = 0
    for suffix in VIEW_SUFFIXES:
        path = view(arguments.handoff, suffix)
        needed = any(suffix in wanted[name] for name in arguments.only)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            emit(f"{'FAIL' if needed else 'NOTE'} view missing or empty: {path}")
            problems += needed

    try:
        platform = read_platform(arguments.platform)
    except (OSError, ValueError) as error:
        emit(f"FAIL {error}")
        emit(f"VIEWS_READBACK FAIL {counted(problems + 1, 'problem')}")
        return 1

    # Wrapper for the timing models, with the ports of the netlist
    if "liberty" in arguments.only:
        try:
            write_wrapper(netlist_ports(view(arguments.handoff, ".v")),
                          os.path.join(arguments.out, WRAPPER_TOP + ".v"))
        except (OSError, ValueError) as error:
            emit(f"FAIL no wrapper for the timing models: {error}")
            problems += 1

    sessions = plan(arguments, platform, arguments.out)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        finished = list(pool.map(lambda session: session.run(arguments.timeout), sessions))

    for subcheck in arguments.only:
        members = [session for session in finished if session.subcheck == subcheck]
        for session in members:
            emit(f"== {session.name} ({session.tool}, {session.seconds:.0f} s, {session.log})")
            for kind, message in session.results:
                emit(f"{kind} {session.name}: {message}")
            for name, value in session.figures.items():
                emit(f"   {name:32s} {value}")
        extra = compare_die(members) if subcheck == "gds" else []
        extra += SHIFT_MODEL_NOTE if subcheck == "liberty" else []
        extra += compare_parasitics(arguments.handoff) if subcheck == "spef" else []
        if subcheck == "spares":
            extra += check_spares(arguments.handoff, arguments.routed_def) if arguments.routed_def \
                else [("FAIL", "no routed DEF given (--routed-def)")]
        for kind, message in extra:
            emit(f"{kind} {subcheck}: {message}")
        failed = sum(session.failed() for session in members) + sum(kind == "FAIL" for kind, _ in extra)
        problems += failed
        emit(f"{'PASS' if failed == 0 else 'FAIL'} sub-check {subcheck}"
             + (f": {counted(failed, 'problem')}" if failed else ""))

    emit(f"VIEWS_READBACK {'PASS' if problems == 0 else 'FAIL'}"
         + (f" {counted(problems, 'problem')}" if problems else ""))
    return 0 if problems == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
