#!/usr/bin/env python3
# ====================================================================
# untie_spare.py    Clocks one spare flop, or chains it
# ====================================================================

import argparse
import os
import re
import sys
from pathlib import Path

PREFIX = "spare_"


def replace_file(path, text):
    # A new file in place of the old, so that a linked build is left alone
    temporary = path.with_name(path.name + ".fault")
    temporary.write_text(text)
    os.replace(temporary, path)


def spare_flop(text, instance):
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        if master.startswith("SDFH") and (name == instance or not instance and name.startswith(PREFIX)):
            return name
    return None


def into_chain(chains_path, flop):
    """The flop goes after the first flop of chain 0, whose length grows by one."""
    lines = chains_path.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["chain", "0"]:
            words[3] = str(int(words[3]) + 1)
            lines[index] = " ".join(words) + "\n"
            lines.insert(index + 2, f"  {flop}\n")
            replace_file(chains_path, "".join(lines))
            return True
    return False


def clock_from_tree(def_path, text, flop):
    """The flop's CLK leaves its tie net for the clock net of a functional flop."""
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit(f"untie_spare: no NETS section in {def_path}")
    statements = list(re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets.group(1), re.S | re.M))
    pin = re.compile(rf"\(\s*{re.escape(flop)}\s+CLK\s*\)")
    functional = re.compile(r"\(\s*(?!" + PREFIX + r")(\S+)\s+CLK\s*\)")
    tie, clock = None, None
    for statement in statements:
        head = statement.group(2).split("+", 1)[0]
        if tie is None and pin.search(head):
            tie = statement
        if clock is None and not statement.group(1).startswith(PREFIX) and functional.search(head):
            clock = statement
    if tie is None or clock is None:
        sys.exit(f"untie_spare: no tie net or no functional clock net for {flop} in {def_path}")

    base = nets.start(1)
    found = pin.search(tie.group(2))
    cut = (base + tie.start(2) + found.start(), base + tie.start(2) + found.end())
    join = base + clock.end(1)
    if join < cut[0]:
        text = text[:cut[0]] + text[cut[1]:]
        text = text[:join] + f" ( {flop} CLK )" + text[join:]
    else:
        text = text[:join] + f" ( {flop} CLK )" + text[join:]
        text = text[:cut[0]] + text[cut[1]:]
    replace_file(def_path, text)
    return tie.group(1), clock.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--instance", default="", help="spare flop to damage; the first in the DEF when empty")
    parser.add_argument("--chains", help="scan_chains.txt: put the flop into chain 0 instead of clocking it")
    args = parser.parse_args()

    def_path = Path(args.def_file)
    text = def_path.read_text()
    flop = spare_flop(text, args.instance)
    if flop is None:
        sys.exit(f"untie_spare: no spare flop {args.instance or PREFIX + '*'} in {def_path}")

    if args.chains:
        if not into_chain(Path(args.chains), flop):
            sys.exit(f"untie_spare: no chain 0 in {args.chains}")
        print(f"put {flop} into scan chain 0 after its first flop")
    else:
        tie, clock = clock_from_tree(def_path, text, flop)
        print(f"moved {flop}/CLK from the tie net {tie} to the clock net {clock}")


if __name__ == "__main__":
    main()
