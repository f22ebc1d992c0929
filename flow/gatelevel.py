#!/usr/bin/env python3
# ====================================================================
# gatelevel.py    Netlist reading and cell models for simulation
# ====================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

MODEL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
STATEMENT_START = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.assigns = {}
        self.inputs = set()
        self.outputs = set()
        text = Path(path).read_text()
        for statement in text.split(";"):
            statement = " ".join(line.split("//")[0] for line in statement.splitlines())
            if not statement.strip():
                continue
            found = PORT.match(statement)
            if found:
                self._port(found)
                continue
            found = ASSIGN.match(statement)
            if found:
                self.assigns[plain(found.group(1))] = plain(found.group(2))
                continue
            found = STATEMENT_START.match(statement)
            if found and found.group(1) not in ("module", "wire", "endmodule", "reg", "supply0", "supply1"):
                master, name = found.group(1), plain(found.group(2))
                pins = {pin: plain(net) for pin, net in PIN.findall(statement) if net}
                self.cells[name] = (master, pins)

    def _port(self, found):
        direction, high, low, names = found.groups()
        for name in (plain(item) for item in names.split(",")):
            if not name:
                continue
            bits = [name] if high is None else [
                f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

    def drivers(self, output_pins=("Y", "QN", "Q", "GCLK")):
        found = {}
        for name, (master, pins) in self.cells.items():
            for pin in output_pins:
                if pin in pins:
                    found[pins[pin]] = (name, master, pin)
        return found

    def masters(self):
        return {master for master, _ in self.cells.values()}


def cell_kind(master):
    base = master.split("_ASAP7")[0]
    if base.startswith("SDFH"):
        return "scan"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    return "other"


def write_models(netlist, model_dir, out_dir):
    """Copies the kit's cell models for each threshold flavour in use."""
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    masters = netlist.masters()
    flavours = sorted({m.rsplit("_", 1)[1] for m in masters if "_ASAP7_75t_" in m})
    sources = []
    for group in MODEL_GROUPS:
        matches = sorted(Path(model_dir).glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not matches:
            sys.exit(f"gatelevel: no cell model for group {group} in {model_dir}")
        sources.append(matches[0].read_text())

    parts = []
    defined = set()
    for index, flavour in enumerate(flavours):
        for text in sources:
            if index > 0:
                text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            defined.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
            parts.append(text)

    # Fill, tap and decap cells have no logic and no model in the kit
    empty = sorted(m for m in masters if m not in defined and PHYSICAL.match(m))
    parts.extend(f"module {name};\nendmodule\n" for name in empty)
    defined.update(empty)

    models = out_dir / "cell_models.v"
    models.write_text("\n".join(parts))
    return models, defined


def run_simulator(command, files, top, plusargs, log_path):
    file_list = Path(log_path).with_suffix(".f")
    file_list.write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")
    words = command.split() + [str(file_list), top] + plusargs
    with open(log_path, "w") as log:
        result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, Path(log_path).read_text()


def simulator_command(given):
    command = given or os.environ.get("NETLIST_SIM", "")
    if not command:
        sys.exit("gatelevel: no simulator command (NETLIST_SIM)")
    return command
