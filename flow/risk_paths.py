#!/usr/bin/env python3
# ====================================================================
# risk_paths.py    Known-risk paths and exceptions from the sign-off
# ====================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent

MODES = ["func", "shift", "capture"]
SETUP_CORNER = "SS"
HOLD_CORNER = "FF"
TOLERANCE_PS = 1.0
SESSION_SECONDS = 1800
EXCEPTION_COMMANDS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}

# --------------------------------------------------------------------
# Names in the netlist
# --------------------------------------------------------------------

LANE = r"^u_engine\.(g_lane\[\d+\]\.u_lane|u_lane[^.]*)\."
LANE_OPERAND = LANE + r"operand\[\d+\]\$"
SOLVER_OPERAND = r"^u_engine\.u_solver\.operand_[ab]\[\d+\]\$"
READERS = r"^u_engine\.((g_lane\[\d+\]\.u_lane|u_lane[^.]*)\.operand|u_solver\.operand_[ab])\[\d+\]\$"
PATHFILE = r"^u_engine\.u_pathfile\."
MACRO = r"^u_membank\..*\.u_macro$"
CHANNEL = r"^u_membank\.g_channel\[\d+\]\.channel_value\[\d+\]\$"
READ_DATA = r"^u_membank\.mem_rd_data\[\d+\]\$"
SEQUENCER = r"^u_engine\.u_seq\.(sample|high_half)\[\d+\]\$"
SAMPLE = r"^u_engine\.u_seq\.sample\[\d+\]\$"

# --------------------------------------------------------------------
# Classes
# --------------------------------------------------------------------

# Each class: key, title, mode, then the -from, -through and -to
# selectors of the timing session. The SRAM read reaches the lanes in
# four register stages, each a class of its own.
CLASSES = [
    ("pathfile_lane", "Path file read to a lane operand register", "func",
     [], [], ["pins", LANE_OPERAND, "D"]),
    ("pathfile_solver", "Path file read to a solver operand register", "func",
     [], [], ["pins", SOLVER_OPERAND, "D"]),
    ("sram_channel", "SRAM read, macro to the channel register", "func",
     ["cells", MACRO], [], ["pins", CHANNEL, "D"]),
    ("sram_crossing", "SRAM read, channel register to the read data register", "func",
     ["cells", CHANNEL], [], ["pins", READ_DATA, "D"]),
    ("sram_sequencer", "SRAM read, read data register to the sequencer", "func",
     ["cells", READ_DATA], [], ["pins", SEQUENCER, "D"]),
    ("sram_lane", "SRAM read, sequencer sample to a lane", "func",
     ["cells", SAMPLE], [], ["pins", LANE, "D"]),
    ("srs_in", "SRS input, from the srs_* inputs", "func",
     ["ports", "^srs_", "input"], [], []),
    ("srs_out", "SRS input, to the srs_* outputs", "func",
     [], [], ["ports", "^srs_", "output"]),
    ("rpt_in", "Report output, from the rpt_* inputs", "func",
     ["ports", "^rpt_", "input"], [], []),
    ("rpt_out", "Report output, to the rpt_* outputs", "func",
     [], [], ["ports", "^rpt_", "output"]),
    ("apb_in", "APB, from the apb_* inputs", "func",
     ["ports", "^apb_", "input"], [], []),
    ("apb_out", "APB, to the apb_* outputs", "func",
     [], [], ["ports", "^apb_", "output"]),
    ("pclk_clk", "Crossing pclk to clk", "func",
     ["clocks", "pclk"], [], ["clocks", "clk"]),
    ("clk_pclk", "Crossing clk to pclk", "func",
     ["clocks", "clk"], [], ["clocks", "pclk"]),
    ("rst_n", "Crossing rst_n", "func",
     ["ports", "^rst_n$", "input"], [], []),
    ("presetn", "Crossing presetn", "func",
     ["ports", "^presetn$", "input"], [], []),
    ("shift", "Scan shift, every path of the mode", "shift", [], [], []),
    ("capture", "Scan capture, every path of the mode", "capture", [], [], []),
]

PATHFILE_CLASSES = {"pathfile_lane", "pathfile_solver"}

CLOCK_GROUPS = [
    ("path file", re.compile(PATHFILE)),
    ("lanes", re.compile(LANE)),
]

# Row types of sta.tsv and the least number of fields of each
ROW_FIELDS = {
    "sdc": 2, "call": 5, "warning": 3, "included": 2, "pin_latency": 1, "no_view": 2, "cell_arc": 6,
    "cell": 3, "unannotated": 2, "loaded": 2, "slack": 7, "worst": 3, "derived": 2, "clock": 4,
    "sink": 4, "register": 5, "nearest": 2, "width": 3, "origin": 4, "reference": 4, "port": 6,
    "macro_pin": 2, "pad": 3, "diode": 2, "end": 1,
}


class Failure(Exception):
    pass


# --------------------------------------------------------------------
# Sign-off reports
# --------------------------------------------------------------------

def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")


class Facts:
    """One sta.tsv: slacks by endpoint, clock sinks, SDC calls and rows."""

    def __init__(self, path):
        if not path.is_file():
            raise Failure(f"missing {path}")
        self.path = path
        self.slacks = {"max": {}, "min": {}}
        self.sinks = {}
        self.calls = []
        self.sdc = []
        ended = False
        with open(path) as handle:
            for count, line in enumerate(handle, 1):
                where = f"{path}:{count}"
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if ended:
                    raise Failure(f"{where}: a row after the end row")
                if kind not in ROW_FIELDS or len(fields) < ROW_FIELDS[kind]:
                    raise Failure(f"{where}: can't parse row '{line.strip()[:80]}'")
                if kind == "slack":
                    self._slack(fields, where)
                elif kind == "sink":
                    if len(fields) != 4:
                        raise Failure(f"{where}: can't parse sink row")
                    self.sinks.setdefault(fields[1], {})[fields[2]] = number(fields[3], where) * 1000
                elif kind == "call":
                    self.calls.append((fields[1], fields[2].split("|")[0]))
                elif kind == "sdc":
                    self.sdc.append(fields[1:])
                elif kind == "end":
                    ended = True
        if not ended:
            raise Failure(f"{path}: no end row, the report is cut short")

    def _slack(self, fields, where):
        if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
            raise Failure(f"{where}: can't parse slack row")
        slack = number(fields[4], where) * 1000
        self.slacks[fields[1]].setdefault(fields[5], []).append((slack, fields[6]))

    def exceptions(self):
        return [row for row in self.sdc if row[0] in EXCEPTION_COMMANDS]


class Reports:
    """setup.rpt or hold.rpt: slack by start and end instance."""

    def __init__(self, path):
        if not path.is_file():
            raise Failure(f"missing {path}")
        self.paths = {}
        start = end = None
        for line in path.read_text().splitlines():
            if line.startswith("Startpoint: "):
                start = line.split()[1]
            elif line.startswith("Endpoint: "):
                end = line.split()[1]
            elif line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
                if start is None or end is None:
                    raise Failure(f"{path}: a slack without its start and end")
                self.paths[(start, end)] = number(line.split()[0], path) * 1000
                start = end = None

    def find(self, start, end):
        return self.paths.get((instance(start), instance(end)))


def instance(pin):
    return pin.rsplit("/", 1)[0]


def audit_covers(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    covers = {}
    starts = []
    for count, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "covers":
            if len(fields) != 4:
                raise Failure(f"{path}:{count}: can't parse covers row")
            covers[fields[2]] = int(number(fields[3], f"{path}:{count}"))
        elif fields[0] == "start":
            if len(fields) != 5:
                raise Failure(f"{path}:{count}: can't parse start row")
            starts.append(fields[1:])
    return covers, starts


def effective_exceptions(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    return len(re.findall(r"^(?:%s)\b" % "|".join(EXCEPTION_COMMANDS), path.read_text(), re.M))


def sdc_text(site):
    file_name, _, line = site.rpartition(":")
    path = Path(file_name)
    if not path.is_file() or not line.isdigit():
        raise Failure(f"can't read the SDC line at {site}")
    lines = path.read_text().splitlines()
    index = int(line) - 1
    text = lines[index].strip()
    while text.endswith("\\") and index + 1 < len(lines):
        index += 1
        text = text[:-1].strip() + " " + lines[index].strip()
    return text


# --------------------------------------------------------------------
# Timing sessions
# --------------------------------------------------------------------

def tcl_word(item):
    if isinstance(item, list):
        return "{" + " ".join(tcl_word(part) for part in item) + "}"
    return "{" + item + "}"


def tcl_line(items):
    return " ".join(tcl_word(item) for item in items)


def exception_selectors(row):
    """-from, -through and -to of an sdc row as object selectors."""
    found = {"from": [], "through": [], "to": []}
    option = None
    for word in row[1:]:
        if word.startswith("-"):
            option = {"-from": "from", "-rise_from": "from", "-fall_from": "from",
                      "-to": "to", "-rise_to": "to", "-fall_to": "to",
                      "-through": "through", "-rise_through": "through", "-fall_through": "through"}.get(word)
        elif option:
            for name in word.split():
                if not re.match(r"^(ports|clocks|pins|cells|instances|nets):", name):
                    raise Failure(f"can't read the object '{name}' of '{' '.join(row)}'")
                found[option].append(name)
            option = None
    return [["objects"] + found[side] if found[side] else [] for side in ("from", "through", "to")]


def session_queries(mode, corner, exceptions):
    side = "max" if corner == SETUP_CORNER else "min"
    lines = [tcl_line(["pathfile", PATHFILE, ["pins", READERS, "D"]])]
    for key, _, class_mode, start, through, end in CLASSES:
        if class_mode == mode:
            lines.append(tcl_line(["path", key, side, start, through, end]))
    if corner == SETUP_CORNER:
        for index, row in enumerate(exceptions):
            lines.append(tcl_line(["exception", f"e{index}"] + exception_selectors(row)))
    return "\n".join(lines) + "\n"


def run_session(args, mode, corner, sdc_files, exceptions):
    work = args.work / f"{mode}_{corner}"
    work.mkdir(parents=True, exist_ok=True)
    (work / "queries.tcl").write_text(session_queries(mode, corner, exceptions))
    spef = args.signoff / "parasitics" / f"{corner}.spef"
    environment = {
        "RISK_LEFS": " ".join(args.lefs), "RISK_LIBS": " ".join(args.libs[corner]), "RISK_NETLIST": str(args.netlist),
        "RISK_DESIGN": args.design, "RISK_SPEF": str(spef), "RISK_SDC": " ".join(sdc_files),
        "RISK_QUERIES": str(work / "queries.tcl"), "RISK_FACTS": str(work / "facts.tsv"),
        "RISK_DETAILS": str(work / "paths.rpt"),
    }
    command = [args.timer, "-no_init", "-no_splash", "-threads", "1", "-exit", str(FLOW_DIR / "risk_paths.tcl")]
    log = work / "session.log"
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"the {mode} {corner} session ran over {SESSION_SECONDS} s, see {log}")
    return read_session(work / "facts.tsv", log, status, mode, corner)


def read_session(path, log, status, mode, corner):
    name = f"the {mode} {corner} session"
    if status != 0 or not path.is_file():
        raise Failure(f"{name} failed (exit {status}), see {log}")
    result = {"paths": {}, "points": {}, "endpoint": {}, "none": set(), "unmatched": set(),
              "exceptions": {}, "pathfile": None, "control": None}
    rows = [line.split("\t") for line in path.read_text().splitlines()]
    if not rows or rows[-1] != ["done"]:
        raise Failure(f"{name} stopped before its end, see {log}")
    for fields in rows[:-1]:
        kind, where = fields[0], f"{path}: {fields[0]} row"
        if kind == "path" and len(fields) == 9:
            result["paths"][fields[1]] = {"slack": number(fields[3], where), "start": fields[4], "end": fields[5],
                                          "launch": fields[6], "capture": fields[7], "role": fields[8]}
        elif kind == "point" and len(fields) == 7:
            result["points"].setdefault(fields[1], []).append(
                (fields[3], fields[4], number(fields[5], where), fields[6] == "1"))
        elif kind == "endpoint" and len(fields) == 5:
            result["endpoint"][fields[1]] = (number(fields[3], where), fields[4])
        elif kind == "none" and len(fields) == 3:
            result["none"].add(fields[1])
        elif kind == "unmatched" and len(fields) == 3:
            result["unmatched"].add(fields[1])
        elif kind == "exception" and len(fields) == 4:
            result["exceptions"][fields[1]] = (int(fields[2]), int(fields[3]))
        elif kind == "pathfile" and len(fields) == 4:
            result["pathfile"] = [int(value) for value in fields[1:]]
        elif kind == "control" and len(fields) == 2:
            result["control"] = int(fields[1])
        else:
            raise Failure(f"{path}: can't parse '{' '.join(fields)[:80]}'")
    return result


# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.errors = []

    def say(self, text=""):
        self.lines.append(text)

    def error(self, text):
        self.errors.append(text)
        self.lines.append(f"    ERROR: {text}")


def unit(name):
    if "." not in name.split("/")[0]:
        return "top level"
    return instance(name).rsplit(".", 1)[0]


def path_lines(points):
    """Start, each stretch of cells in one unit, and the end."""
    if not points:
        return []
    stretches = []
    for pin, cell, arrival, inside in points[1:-1]:
        label = "path file" if inside else unit(pin)
        if not stretches or stretches[-1]["label"] != label:
            stretches.append({"label": label, "cells": [], "first": pin, "arrival": arrival})
        if cell not in ("port",) and instance(pin) not in [name for name, _ in stretches[-1]["cells"]]:
            stretches[-1]["cells"].append((instance(pin), cell))
        stretches[-1]["arrival"] = arrival
    start, end = points[0], points[-1]
    lines = [f"      start    {start[0]}  ({start[1]})  {start[2]:8.1f}"]
    for stretch in stretches:
        cells = stretch["cells"]
        kinds = sorted({cell for _, cell in cells})
        shown = ", ".join(kinds[:3]) + (", ..." if len(kinds) > 3 else "")
        lines.append(f"      {stretch['label']:<36} {len(cells):3d} cells  to {stretch['arrival']:8.1f}  {shown}")
    lines.append(f"      end      {end[0]}  ({end[1]})  {end[2]:8.1f}")
    return lines


def hold_exception(facts, start, end):
    """The false path of the sign-off that removes a class's hold check."""
    if start[:1] == ["clocks"]:
        wanted_from, wanted_to = f"clocks:{start[1]}", f"clocks:{end[1]}"
    elif start[:1] == ["ports"] and not end:
        wanted_from, wanted_to = "ports:" + start[1].strip("^$"), None
    else:
        return None
    for row in facts.exceptions():
        if row[0] != "set_false_path" or "-setup" in row:
            continue
        begin, _, finish = exception_selectors(row)
        if wanted_from in begin and (wanted_to in finish if wanted_to else not finish):
            return row
    return None


def class_side(report, key, side, corner, session, facts, reports, start, end):
    word = "setup" if side == "max" else "hold"
    if key in session["unmatched"]:
        report.error(f"{key} {word}: a selector of the class matches nothing in the netlist")
        return
    if key in session["none"]:
        row = hold_exception(facts, start, end) if side == "min" else None
        if row is None:
            report.error(f"{key} {word} at {corner}: no path found")
        else:
            report.say(f"    {word} {corner}  not timed: removed by '{' '.join(row)}'")
        return
    if key not in session["paths"]:
        report.error(f"{key} {word} at {corner}: the session reported nothing")
        return

    found = session["paths"][key]
    own_slack, own_start = session["endpoint"][key]
    rows = facts.slacks[side].get(found["end"], [])
    state = "MET" if found["slack"] >= 0 else "VIOLATED"
    report.say(f"    {word} {corner}  slack {found['slack']:8.1f} ps ({state})  {found['role']}, "
               f"{found['launch']} to {found['capture']}")
    report.lines.extend(path_lines(session["points"].get(key, [])))

    if not rows:
        report.error(f"{key} {word}: the sign-off lists no slack for {found['end']}")
        return
    worst_slack, worst_start = min(rows)
    same = [slack for slack, begin in rows if begin == found["start"]]
    if same:
        difference = found["slack"] - min(same)
        report.say(f"      check    session {found['slack']:.1f} ps, sign-off {min(same):.1f} ps "
                   f"for this end and start, difference {difference:+.2f} ps")
        if abs(difference) > TOLERANCE_PS:
            report.error(f"{key} {word}: the session's slack differs from the sign-off's by {difference:+.2f} ps")
    else:
        difference = own_slack - worst_slack
        report.say(f"      check    the end's worst path starts at {worst_start}: session {own_slack:.1f} ps, "
                   f"sign-off {worst_slack:.1f} ps, difference {difference:+.2f} ps")
        if abs(difference) > TOLERANCE_PS:
            report.error(f"{key} {word}: the endpoint's slack differs from the sign-off's by {difference:+.2f} ps")
        if found["slack"] < worst_slack - TOLERANCE_PS:
            report.error(f"{key} {word}: the class path is worse than the sign-off's worst for its endpoint")
    listed = reports.find(found["start"], found["end"])
    if listed is not None:
        report.say(f"      also in the sign-off's {word}.rpt with slack {listed:.1f} ps")
        if abs(listed - found["slack"]) > TOLERANCE_PS + 0.05:
            report.error(f"{key} {word}: the sign-off's {word}.rpt gives {listed:.1f} ps")
    if key in PATHFILE_CLASSES and not any(inside for *_, inside in session["points"].get(key, [])):
        report.error(f"{key} {word}: the path meets no path file cell")


def clock_arrival(report, facts_by_corner):
    report.say("2. Clock arrival at the path file and the lanes")
    report.say()
    report.say("  Latency of the rising clk edge from the clk pin to each register's clock pin, midway between")
    report.say("  early and late as the sign-off records it (sink rows of the func mode), in ps.")
    report.say()
    report.say(f"    {'corner':<7}{'group':<12}{'registers':>10}{'min':>9}{'max':>9}{'mean':>9}{'spread':>9}")
    for corner, facts in facts_by_corner.items():
        sinks = facts.sinks.get("clk", {})
        together = []
        means = {}
        for label, pattern in CLOCK_GROUPS:
            values = [latency for pin, latency in sinks.items() if pattern.search(pin)]
            if not values:
                report.error(f"no clk sink of the {label} at {corner}")
                continue
            together += values
            means[label] = sum(values) / len(values)
            report.say(f"    {corner:<7}{label:<12}{len(values):>10}{min(values):9.1f}{max(values):9.1f}"
                       f"{means[label]:9.1f}{max(values) - min(values):9.1f}")
        if len(means) == len(CLOCK_GROUPS):
            report.say(f"    {corner:<7}{'both':<12}{len(together):>10}{min(together):9.1f}{max(together):9.1f}"
                       f"{sum(together) / len(together):9.1f}{max(together) - min(together):9.1f}"
                       f"   lanes' mean minus path file's {means['lanes'] - means['path file']:+.1f}")
    report.say()


def exceptions(report, mode, facts, covers, starts, effective, session):
    report.say(f"  3.{MODES.index(mode) + 1} Mode {mode}")
    report.say()
    calls = [(command, site) for command, site in facts.calls if command in EXCEPTION_COMMANDS]
    if not calls:
        report.say("    No exception in this mode.")
    report.say("    Each exception as written, with the endpoints that the sign-off finds it covering.")
    report.say()
    for command, site in calls:
        try:
            text = sdc_text(site)
        except Failure as problem:
            report.error(str(problem))
            continue
        if site not in covers:
            report.error(f"the sign-off's audit has no coverage for {site}")
            continue
        report.say(f"    {covers[site]:6d} endpoints  {Path(site).name}  {text}")
    rows = facts.exceptions()
    if effective != len(rows):
        report.error(f"effective.sdc holds {effective} exceptions, sta.tsv {len(rows)}")
    report.say()
    report.say("    The same exceptions as the timer holds them. Paths counts endpoints of min and max paths that")
    report.say("    each exception's -from, -through and -to match, and path file those of paths that also start,")
    report.say("    pass or end in a path file cell.")
    report.say()
    if session is None:
        report.error(f"no timing session for the exceptions of {mode}")
        return
    named, logic, pins = session["pathfile"]
    for index, row in enumerate(rows):
        key = f"e{index}"
        if key in session["unmatched"] or key not in session["exceptions"]:
            report.error(f"exception '{' '.join(row)}' of {mode}: its objects were not found in the session")
            continue
        matched, through = session["exceptions"][key]
        report.say(f"    paths {matched:6d}  path file {through:3d}  {' '.join(row)}")
        if matched == 0:
            report.error(f"exception '{' '.join(row)}' of {mode} matches no path in the session")
        if through:
            report.error(f"exception '{' '.join(row)}' of {mode} reaches the path file")
    report.say()
    report.say(f"    The path file is {named} cells named u_engine.u_pathfile.* and {logic} cells of read logic in the")
    report.say(f"    fan-in of the readers' operand registers ({pins} pins). A query through those pins alone finds")
    report.say(f"    paths to {session['control']} endpoints, so the filter does select paths.")
    if not session["control"]:
        report.error(f"the path file filter of {mode} selects no path")
    pathfile = re.compile(PATHFILE)
    named_rows = [row for row in starts if pathfile.search(row[2]) or pathfile.search(row[3])]
    ports = {word.split(":", 1)[1] for row in rows for word in exception_selectors(row)[0][1:]
             if word.startswith("ports:")}
    started = [(end, begin) for side in ("max", "min") for end, found in facts.slacks[side].items()
               for _, begin in found if begin in ports]
    started_named = [pair for pair in started if pathfile.search(pair[0])]
    report.say(f"    Of the sign-off's own lists, the audit's {len(starts)} crossing endpoints with their starts")
    if ports:
        report.say(f"    and sta.tsv's {len(started)} endpoint slacks that start at {', '.join(sorted(ports))}")
    report.say(f"    name {len(named_rows) + len(started_named)} path file registers.")
    if named_rows or started_named:
        report.error(f"the sign-off lists an excepted path of {mode} at the path file")
    report.say()


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------

def load_mode(args, mode):
    folder = args.signoff / "timing" / mode
    if not folder.is_dir():
        raise Failure(f"missing {folder}: the sign-off has no {mode} mode")
    corners = {}
    for corner in (SETUP_CORNER, HOLD_CORNER):
        if not (folder / corner).is_dir():
            raise Failure(f"missing corner {corner} of {mode} in {folder}")
        spef = args.signoff / "parasitics" / f"{corner}.spef"
        if not spef.is_file():
            raise Failure(f"missing {spef}")
    for path in sorted(folder.iterdir()):
        if path.is_dir():
            corners[path.name] = Facts(path / "sta.tsv")
    setup = Reports(folder / SETUP_CORNER / "setup.rpt")
    hold = Reports(folder / HOLD_CORNER / "hold.rpt")
    covers, starts = audit_covers(folder / SETUP_CORNER / "audit.tsv")
    effective = effective_exceptions(folder / SETUP_CORNER / "effective.sdc")
    sdc_files = []
    for _, site in corners[SETUP_CORNER].calls:
        name = site.rpartition(":")[0]
        if name not in sdc_files:
            sdc_files.append(name)
    if not sdc_files:
        raise Failure(f"the sign-off's {mode} facts name no SDC file")
    for name in sdc_files:
        if not Path(name).is_file():
            raise Failure(f"missing {name}, the SDC that the sign-off read for {mode}")
    return {"corners": corners, "setup": setup, "hold": hold, "covers": covers, "starts": starts,
            "effective": effective, "sdc": sdc_files}


def main():
    parser = argparse.ArgumentParser(description="Known-risk timing paths and exceptions from the sign-off's reports")
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off's output folder of the design")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--design", default="melrose_pxe")
    parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True,
                        help="Liberty files of a corner, blank separated")
    parser.add_argument("--lefs", type=str.split, required=True, help="technology and cell LEF, blank separated")
    parser.add_argument("--timer", default="openroad", help="timer of the sessions")
    parser.add_argument("--work", type=Path, required=True, help="folder of the sessions")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    # The sign-off times with its own repaired copy of a Liberty file
    # where it keeps one (the SEQ libraries, whose clock gate arcs it
    # unconditions). The kit's copy would drop the data checks behind
    # the clock gates in scan shift, so the sessions take the same copy.
    args.libs = {corner: files.split() for corner, files in args.libs}
    repaired = 0
    for corner, files in args.libs.items():
        for index, name in enumerate(files):
            copy = args.signoff / "liberty" / name.lstrip("/")
            if copy.is_file():
                files[index] = str(copy)
                repaired += 1

    report = Report()
    report.say(f"Risk paths of {args.design}")
    report.say()
    report.say(f"  Sign-off reports  {args.signoff}")
    report.say(f"  Netlist           {args.netlist}")
    report.say(f"  Sessions          {args.timer}, one corner each, with the sign-off's SPEF of that corner")
    report.say(f"  Liberty           the kit's files, {repaired} of them in the sign-off's repaired copies")
    report.say(f"  Slacks in ps. Setup is timed at {SETUP_CORNER} and hold at {HOLD_CORNER}. Each check compares")
    report.say(f"  the session's slack with the sign-off's slack for the same endpoint in sta.tsv, within "
               f"{TOLERANCE_PS:.0f} ps.")
    report.say()

    modes = {}
    for mode in MODES:
        try:
            for corner in (SETUP_CORNER, HOLD_CORNER):
                if corner not in args.libs:
                    raise Failure(f"no Liberty files given for corner {corner}")
            if not args.netlist.is_file():
                raise Failure(f"missing {args.netlist}")
            modes[mode] = load_mode(args, mode)
        except Failure as problem:
            modes[mode] = None
            report.errors.append(str(problem))

    # Sessions, four at most side by side
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for mode, loaded in modes.items():
            if loaded is None:
                continue
            rows = loaded["corners"][SETUP_CORNER].exceptions()
            for corner in (SETUP_CORNER, HOLD_CORNER):
                futures[(mode, corner)] = pool.submit(run_session, args, mode, corner, loaded["sdc"], rows)
        for key, future in futures.items():
            try:
                sessions[key] = future.result()
            except Failure as problem:
                sessions[key] = None
                report.errors.append(str(problem))

    report.say("1. Worst paths by class")
    report.say()
    for index, (key, title, mode, start, _, end) in enumerate(CLASSES, 1):
        report.say(f"  1.{index} {title} ({mode})")
        loaded = modes[mode]
        if loaded is None:
            report.error(f"{key}: the sign-off's {mode} reports could not be read")
            report.say()
            continue
        for side, corner, reports in (("max", SETUP_CORNER, loaded["setup"]), ("min", HOLD_CORNER, loaded["hold"])):
            session = sessions.get((mode, corner))
            if session is None:
                report.error(f"{key}: no {mode} {corner} session")
                continue
            class_side(report, key, side, corner, session, loaded["corners"][corner], reports, start, end)
        report.say()

    if modes["func"] is not None:
        clock_arrival(report, modes["func"]["corners"])
    else:
        report.say("2. Clock arrival at the path file and the lanes")
        report.error("no clock arrival without the func reports")
        report.say()

    report.say("3. Timing exceptions")
    report.say()
    for mode in MODES:
        loaded = modes[mode]
        if loaded is None:
            report.say(f"  3.{MODES.index(mode) + 1} Mode {mode}")
            report.error(f"the exceptions of {mode} could not be read")
            report.say()
            continue
        exceptions(report, mode, loaded["corners"][SETUP_CORNER], loaded["covers"], loaded["starts"],
                   loaded["effective"], sessions.get((mode, SETUP_CORNER)))

    report.say("4. Result")
    report.say()
    for problem in dict.fromkeys(report.errors):
        report.say(f"  ERROR: {problem}")
    report.say(f"  {'FAILED' if report.errors else 'PASSED'}: {len(set(report.errors))} errors")
    text = "\n".join(report.lines) + "\n"
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    sys.stdout.write(text)
    return 1 if report.errors else 0


if __name__ == "__main__":
    sys.exit(main())
