#!/usr/bin/env python3
# ====================================================================
# eco_list_spare.py    Ties a used spare, or unties an unused one
# ====================================================================

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

PREFIX = "spare_"
TIE = "TIELO"
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "H", "L"}


def replace_file(path, text):
    # A new file in place of the old, so that a linked build is left alone
    temporary = path.with_name(path.name + ".fault")
    temporary.write_text(text)
    os.replace(temporary, path)


def net_statements(def_path, text):
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit(f"eco_list_spare: no NETS section in {def_path}")
    return nets.start(1), list(re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets.group(1), re.S | re.M))


def connections(statement):
    head = statement.group(2).split("+", 1)[0]
    return [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


def input_pin(statements, instance):
    """First input of the instance and the statement of its net."""
    for statement in statements:
        for inst, pin in connections(statement):
            if inst == instance and pin not in OUTPUTS:
                return pin, statement
    return None, None


def move_pin(def_path, text, base, instance, pin, source, target):
    """Cuts ( instance pin ) out of the source net and adds it to the target net."""
    token = re.search(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)", source.group(2))
    if not token:
        sys.exit(f"eco_list_spare: {instance}/{pin} not found on {source.group(1)} in {def_path}")
    cut = (base + source.start(2) + token.start(), base + source.start(2) + token.end())
    join = base + target.end(1)
    if join < cut[0]:
        text = text[:cut[0]] + text[cut[1]:]
        text = text[:join] + f" ( {instance} {pin} )" + text[join:]
    else:
        text = text[:join] + f" ( {instance} {pin} )" + text[join:]
        text = text[:cut[0]] + text[cut[1]:]
    replace_file(def_path, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--list", required=True, help="the ECO stage's list of used spares and freed cells")
    parser.add_argument("--mode", choices=["left-tied", "untied"], default="left-tied",
                        help="left-tied: a used spare's input goes back onto its tie net; "
                             "untied: an unused spare's input goes onto a logic net")
    parser.add_argument("--instance", default="", help="spare to damage; the first that fits when empty")
    args = parser.parse_args()

    with open(args.list, "rb") as handle:
        listed = tomllib.load(handle)
    used = {entry["name"].replace("\\", ""): entry for entry in listed.get("used", [])}
    inverters = {entry["inverter"].replace("\\", "") for entry in listed.get("tie_high", [])}
    high_nets = {entry["net"].replace("\\", "") for entry in listed.get("tie_high", [])}

    def_path = Path(args.def_file)
    text = def_path.read_text()
    base, statements = net_statements(def_path, text)
    by_name = {statement.group(1).replace("\\", ""): statement for statement in statements}

    # Used spare back onto the tie net it left
    if args.mode == "left-tied":
        # A tie-high inverter's input stays on its tie net, so it is no fault
        names = [args.instance] if args.instance else [name for name in used if name not in inverters]
        for name in names:
            if name not in used or name in inverters:
                sys.exit(f"eco_list_spare: {name} is not a used spare off its tie net in {args.list}")
            pin, source = input_pin(statements, name)
            tie = by_name.get(used[name]["tie"])
            if pin and tie:
                move_pin(def_path, text, base, name, pin, source, tie)
                print(f"moved {name}/{pin} from {source.group(1)} back to its tie net {tie.group(1)}")
                return
        sys.exit(f"eco_list_spare: no used spare with an input and a tie net in {def_path}")

    # Unused spare onto a logic net
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    spares = [name for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M)
              if name.startswith(PREFIX) and not master.startswith(TIE) and name not in used]
    name = args.instance or (spares[0] if spares else "")
    if name not in spares:
        sys.exit(f"eco_list_spare: no unused spare {name or PREFIX + '*'} in {def_path}")
    pin, source = input_pin(statements, name)
    logic = next((statement for statement in statements if PREFIX not in statement.group(2).split("+", 1)[0]
                  and statement.group(1) not in high_nets and len(connections(statement)) > 1), None)
    if pin is None or logic is None:
        sys.exit(f"eco_list_spare: no input of {name} or no logic net in {def_path}")
    move_pin(def_path, text, base, name, pin, source, logic)
    print(f"moved {name}/{pin} from its tie net {source.group(1)} to the logic net {logic.group(1)}")


if __name__ == "__main__":
    main()
