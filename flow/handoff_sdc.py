# ====================================================================
# handoff_sdc.py    Stand-alone hand-off SDC of one mode
# ====================================================================

import argparse
import re
import sys
from pathlib import Path

HELPER_SOURCE = re.compile(r"^source\s+\S*/sdc\.tcl\s*\n(\s*\n)?", re.M)
TREE_SWITCH = re.compile(r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n"
                         r"(?P<body>(?:[ \t]+.*\n)+?)\}\n", re.M)
ANCHOR = re.compile(r"^set (?P<name>\w+)\s+\[at_mean_arrival (?P<clock>\w+)\][ \t]*$", re.M)
LEFTOVERS = ("at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "clock_arrival", "sdc.tcl")


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def read_picks(path):
    picks = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        clock, pin, *rest = split_tcl_list(line)
        if clock in picks:
            fail(f"{path}: two reference registers for {clock}")
        if len(rest) == 2:
            rule = None
        elif len(rest) == 5 and rest[2] == "signoff":
            words = split_tcl_list(rest[4])
            rule = (float(rest[3]), dict(zip(words[::2], words[1::2])))
        else:
            fail(f"{path}: unparsed line '{line}'")
        picks[clock] = (pin, dict(pairs(split_tcl_list(rest[0]))), dict(pairs(split_tcl_list(rest[1]))), rule)
    return picks


def split_tcl_list(text):
    words, depth, word = [], 0, ""
    for char in text.strip():
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                continue
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth:
        fail(f"unbalanced braces in '{text}'")
    if word:
        words.append(word)
    return words


def pairs(words):
    return [(words[index], float(words[index + 1])) for index in range(0, len(words), 2)]


def standalone(text, source_name, picks, corners):
    text, count = HELPER_SOURCE.subn("", text)
    if count != 1:
        fail(f"{source_name}: expected one 'source' of the port budget helper, found {count}")

    # Propagated clocks
    text, count = TREE_SWITCH.subn(lambda match: "\n".join(line.strip() for line in
                                   match.group("body").splitlines()) + "\n", text)
    if count != 1:
        fail(f"{source_name}: expected one clock_tree_built switch, found {count}")

    # Reference registers
    anchors = {match.group("name"): match.group("clock") for match in ANCHOR.finditer(text)}
    if not anchors:
        fail(f"{source_name}: no at_mean_arrival anchor")
    for name, clock in anchors.items():
        if clock not in picks:
            fail(f"{source_name}: no reference register measured for {clock}")

    def anchor_lines(match):
        clock = match.group("clock")
        pin, latency, mean, rule = picks[clock]
        figures = ", ".join(f"{latency[corner]:.1f}" for corner in corners)
        means = ", ".join(f"{mean[corner]:.1f}" for corner in corners)
        if rule is None:
            return (f"# Budgets on {clock} count from this register, the nearest to the mean\n"
                    f"# arrival at every corner: {figures} ps at {', '.join(corners)},\n"
                    f"# against means of {means} ps\n"
                    f"set {clock}_reference [get_pins {{{pin}}}]")
        off, signoff = rule
        if set(signoff) != set(corners):
            fail(f"{source_name}: sign-off picks of {clock} at {sorted(signoff)}, not at every corner")
        named = "".join(f"\n#   {corner}: {signoff[corner]}" for corner in corners)
        return (f"# Budgets on {clock} count from this register, the nearest, early and\n"
                f"# late, to the register that the sign-off takes at each corner (at\n"
                f"# most {off:.1f} ps apart):{named}\n"
                f"# It arrives at {figures} ps at {', '.join(corners)}, against means of\n"
                f"# {means} ps\n"
                f"set {clock}_reference [get_pins {{{pin}}}]")

    text = ANCHOR.sub(anchor_lines, text)

    words = {name: f"-clock {clock} -reference_pin ${clock}_reference" for name, clock in anchors.items()}
    width = max(len(word) for word in words.values())
    for name, word in words.items():
        text = re.sub(r"\{\*\}\$" + name + r"\b[ \t]*", lambda _: word.ljust(width + 1), text)

    for word in LEFTOVERS:
        if word in text:
            fail(f"{source_name}: '{word}' is still in the hand-off SDC")
    if "{*}$" in text:
        fail(f"{source_name}: an expanded variable is still in the hand-off SDC")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="mode SDC of the project")
    parser.add_argument("--picks", required=True, help="reference registers from handoff_sdc.tcl")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--model-sdc", help="also write a copy without driving cell and derates, for the timing views")
    args = parser.parse_args()

    source = Path(args.sdc)
    text = standalone(source.read_text(), source.name, read_picks(args.picks), args.corners.split())
    header = f"# Generated by make handoff from {source.name} and the routed layout\n"
    Path(args.output).write_text(header + text)

    if args.model_sdc:
        # The driving cell would count into every arc of the timing model.
        # The model writer applies the derates to the check arcs but not to
        # clock-to-output, so the views are written without them and the
        # SoC applies its own.
        lines = [line for line in text.splitlines(keepends=True)
                 if not line.startswith(("set_driving_cell", "set_timing_derate"))]
        if not any(line.startswith("set_driving_cell") for line in text.splitlines()):
            fail(f"{source.name}: no set_driving_cell to leave out")
        if not any(line.startswith("set_timing_derate") for line in text.splitlines()):
            fail(f"{source.name}: no set_timing_derate to leave out")
        Path(args.model_sdc).write_text(header + "".join(lines))


if __name__ == "__main__":
    main()
