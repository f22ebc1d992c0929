#!/usr/bin/env python3
# ====================================================================
# drop_control_reset.py    Removes the reset of one netlist register
# ====================================================================

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from gatelevel import Netlist, cell_kind  # noqa: E402

SYNCHRONIZERS = ("u_rst_clk.stage_second", "u_rst_pclk.stage_second")


def follow_back(netlist, drivers, net):
    """Walks back through buffers and inverters, counting inversions."""
    invert = 0
    while net in drivers or net in netlist.assigns:
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        name, master, _ = drivers[net]
        kind = cell_kind(master)
        if kind not in ("buffer", "inverter"):
            return name, invert
        invert ^= kind == "inverter"
        net = netlist.cells[name][1]["A"]
    return None, invert


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--register", default="u_report.stored[0]")
    args = parser.parse_args()

    path = Path(args.netlist)
    netlist = Netlist(path)
    drivers = netlist.drivers()
    flops = [name for name in netlist.cells if name.split("$")[0] == args.register]
    if len(flops) != 1:
        sys.exit(f"drop_control_reset: {len(flops)} flops named {args.register} in {path}")
    flop = flops[0]

    # The gate that forms the register's next value, past any hold buffer
    net = netlist.cells[flop][1]["D"]
    while net in drivers and cell_kind(drivers[net][1]) == "buffer":
        net = netlist.cells[drivers[net][0]][1]["A"]
    gate, master, _ = drivers[net]

    # Its reset input leads back to the reset multiplexer, a cell fed by a
    # synchronizer's last stage, whose output is high in reset
    synchronizer_nets = {pins["QN"] for name, (_, pins) in netlist.cells.items()
                         if name.split("$")[0] in SYNCHRONIZERS}
    reset_pin = None
    for pin, source in netlist.cells[gate][1].items():
        if pin == "Y":
            continue
        root, invert = follow_back(netlist, drivers, source)
        if root and synchronizer_nets & set(netlist.cells[root][1].values()):
            reset_pin, constant = pin, "1'b1" if invert else "1'b0"
            break
    if not reset_pin:
        sys.exit(f"drop_control_reset: the gate {gate} ({master}) before {flop} takes no reset")

    # The reset input tied to its idle level
    text = path.read_text()
    escaped = re.escape("\\" + gate + " ") if re.search(r"[^\w]", gate) else re.escape(gate) + r"\b"
    cell = re.search(rf"^\s*{re.escape(master)}\s+{escaped}\s*\((.*?)\);", text, re.M | re.S)
    connection = re.search(rf"\.{reset_pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)", cell.group(1))
    start = cell.start(1) + connection.start()
    end = cell.start(1) + connection.end()
    text = text[:start] + f".{reset_pin}({constant})" + text[end:]

    # A new file in place of the old, so that a linked build is left alone
    temporary = path.with_name(path.name + ".fault")
    temporary.write_text(text)
    os.replace(temporary, path)
    print(f"{flop}: reset input {reset_pin} of {gate} ({master}) tied to {constant}")


if __name__ == "__main__":
    main()
