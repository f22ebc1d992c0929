#!/usr/bin/env python3
# ====================================================================
# floorplan.py    Outline, macro slots, regions and pins
# ====================================================================

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

from netlist_area import load_settings, summarize

PORT_PATTERN = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap(value, grid):
    return round(value / grid) * grid


def macro_size(lef_dir, name):
    text = (Path(lef_dir) / f"{name}.lef").read_text()
    found = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text)
    return float(found.group(1)), float(found.group(2))


def spare_area(plan_path, lef_dir):
    """Area of the spare cells that each region's plan puts in it."""
    with open(plan_path, "rb") as handle:
        plan = tomllib.load(handle)
    sizes = {}
    for name in sorted(Path(lef_dir).glob("asap7sc7p5t_28_*_1x_*.lef")):
        for macro, width, height in re.findall(
                r"^MACRO (\S+)\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", name.read_text(), re.S | re.M):
            sizes[macro] = float(width) * float(height)
    cluster = plan["cluster"]
    cells = [(cell, count) for cell, count in cluster["cells"]] + [(cluster["tie"], cluster["ties"])]
    areas = {}
    for unit, clusters in plan["regions"].items():
        flavour = plan["flavour"].get(unit, plan["flavour"]["default"])
        each = sum(sizes[f"{cell}_ASAP7_75t_{flavour}"] * count for cell, count in cells)
        areas[unit] = clusters * each
    return areas


def read_outline_lef(path):
    """Die size and signal pin centres of a block's LEF abstract."""
    text = Path(path).read_text()
    found = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text)
    size = float(found.group(1)), float(found.group(2))
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER\s+(\w+)", body).group(1)
        x0, y0, x1, y1 = (float(value) for value in re.search(
            r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", body).groups())
        pins[name] = (layer, (x0 + x1) / 2.0, (y0 + y1) / 2.0, x0, y0, x1, y1)
    return size, pins


def pins_of_lef(lef_pins, ports, die):
    """Each port at its pin in the LEF, on the die edge that the pin touches."""
    missing = [port for port in ports if port not in lef_pins]
    extra = [name for name in lef_pins if name not in ports]
    if missing or extra:
        sys.exit(f"floorplan: the outline LEF's pins differ from the ports, missing {' '.join(missing)} "
                 f"extra {' '.join(extra)}")
    placed = []
    for port in ports:
        layer, x, y, x0, y0, x1, y1 = lef_pins[port]
        if y0 <= 0.0:
            y = 0.0
        elif x0 <= 0.0:
            x = 0.0
        elif x1 >= die.x1:
            x = die.x1
        else:
            sys.exit(f"floorplan: the outline LEF's pin {port} is on no die edge")
        placed.append((port, layer, x, y))
    return placed


def read_ports(netlist):
    ports = []
    with open(netlist) as handle:
        for line in handle:
            found = PORT_PATTERN.match(line)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    ports.append(name)
                else:
                    step = 1 if int(high) >= int(low) else -1
                    ports.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
            elif line.startswith(");") or "endmodule" in line:
                if ports:
                    break
    return ports


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    @property
    def area(self):
        return max(0.0, self.x1 - self.x0) * max(0.0, self.y1 - self.y0)

    def overlap(self, other):
        return Box(max(self.x0, other.x0), max(self.y0, other.y0),
                   min(self.x1, other.x1), min(self.y1, other.y1)).area

    def tcl(self):
        return f"{{{self.x0:.3f} {self.y0:.3f} {self.x1:.3f} {self.y1:.3f}}}"


def outline(cell_area, macro_area, settings):
    out = settings["outline"]
    margin, site, row = out["core_margin"], out["site_width"], out["row_height"]
    core_area = (cell_area + macro_area) / out["utilization"]
    # (aspect * h - 2m)(h - 2m) = core area, solved for the die height h
    a = out["aspect"]
    b = -2.0 * margin * (a + 1.0)
    c = 4.0 * margin * margin - core_area
    height = (-b + math.sqrt(b * b - 4.0 * a * c)) / (2.0 * a)
    core_h = snap(height - 2.0 * margin, row)
    core_w = snap(a * (core_h + 2.0 * margin) - 2.0 * margin, site)
    die = Box(0.0, 0.0, core_w + 2.0 * margin, core_h + 2.0 * margin)
    core = Box(margin, margin, margin + core_w, margin + core_h)
    return die, core


def plan(args):
    settings = load_settings()
    for item in args.set:
        key, _, value = item.partition("=")
        section, _, name = key.partition(".")
        if section not in settings or name not in settings[section] or not value:
            sys.exit(f"floorplan: --set {item} names no setting of floorplan.toml")
        settings[section][name] = type(settings[section][name])(value)
        print(f"setting    {key} = {settings[section][name]}")
    out, mac, reg = settings["outline"], settings["macros"], settings["regions"]
    site, row = out["site_width"], out["row_height"]
    table, macros, _, absorbed = summarize(args.netlist, args.lib_dir, settings)
    area = {unit: row_["area"] for unit, row_ in table.items()}

    # Spare cells count in their regions and in the starting utilization
    if args.spares:
        for unit, extra in spare_area(args.spares, args.lef_dir).items():
            area[unit] = area.get(unit, 0.0) + extra
            print(f"spares     {unit:<10} {extra:8.1f} um2")
    cell_area = sum(area.values())

    sram_w, sram_h = macro_size(args.lef_dir, mac["sram"])
    report_w, report_h = macro_size(args.lef_dir, mac["report"])
    sram_count = sum(1 for cell, _, _ in macros if cell == mac["sram"])
    report_count = sum(1 for cell, _, _ in macros if cell == mac["report"])
    if sram_count != 2 * len(mac["pair"]) or report_count != 1:
        sys.exit(f"floorplan: expected {2 * len(mac['pair'])} SRAMs and one report buffer, "
                 f"found {sram_count} and {report_count}")
    macro_area = sram_count * sram_w * sram_h + report_w * report_h
    lef_pins = None
    if args.outline_lef:
        # A drop-in for another build's slot keeps its die and pins
        (die_w, die_h), lef_pins = read_outline_lef(args.outline_lef)
        margin = out["core_margin"]
        die = Box(0.0, 0.0, die_w, die_h)
        core = Box(margin, margin, die_w - margin, die_h - margin)
    else:
        die, core = outline(cell_area, macro_area, settings)

    # SRAM band along the north edge. A macro's y sits on a multiple of
    # 2.16 um, where its M4 pins meet the M4 tracks and rows start.
    macro_grid = 2.16
    band_y = snap_down(core.y1 - sram_h, macro_grid)
    strip_top = band_y - mac["halo"]
    strip = Box(core.x0, strip_top - mac["band_gap"], core.x1, strip_top)
    mid_top = snap_down(strip.y0, row)

    # South band for the sequencer and the APB block
    width = core.x1 - core.x0
    south_area = sum(area.get(unit, 0.0) for unit in reg["south_band"])
    south_h = snap_up(max(reg["south_height"], south_area / (0.5 * width)), row)
    mid_bottom = core.y0 + south_h
    mid_h = mid_top - mid_bottom

    # Columns west to east, each as wide as its cells need at one common
    # density, with a channel between neighbours for glue and buffers
    east_north, east_south = reg["east_north"], reg["east_south"]
    report_keep_w = report_w + 2.0 * mac["halo"] + mac["hold_strip"]
    report_keep_h = report_h + 2.0 * mac["halo"]
    report_h_part = report_keep_h + 2.0

    def report_width(density):
        return report_keep_w + area.get(east_south, 0.0) / (density * report_h_part)

    def column_widths(density):
        widths = {}
        for column in reg["columns"]:
            if column == "east":
                # The report unit and its buffer take the southeast corner
                # of the column, the solver the rest
                shared = (area.get(east_north, 0.0) + area.get(east_south, 0.0)) / (density * mid_h) \
                    + report_keep_w * report_keep_h / mid_h
                widths[column] = max(shared, report_width(density) + 2.0)
            else:
                widths[column] = area.get(column, 0.0) / (density * mid_h)
        return widths

    # The common density at which the columns and channels fill the width
    room = width - (len(reg["columns"]) - 1) * reg["channel"]
    low, high = 0.05, reg["max_density"]
    if sum(column_widths(high).values()) > room:
        sys.exit(f"floorplan: the columns do not fit at {high * 100:.0f}% density")
    for _ in range(60):
        density = (low + high) / 2.0
        if sum(column_widths(density).values()) > room:
            low = density
        else:
            high = density
    density = high
    widths = column_widths(density)

    regions = {}
    x = core.x0
    for column in reg["columns"]:
        x0, x1 = snap(x, site), snap(x + widths[column], site)
        if column == reg["columns"][-1]:
            x1 = core.x1
        if column == "east":
            middle = snap_up(mid_bottom + report_h_part, row)
            report_x0 = snap(x1 - report_width(density), site)
            regions[east_north] = [Box(x0, middle, x1, mid_top), Box(x0, mid_bottom, report_x0, middle)]
            regions[east_south] = [Box(report_x0, mid_bottom, x1, middle)]
        else:
            regions[column] = [Box(x0, mid_bottom, x1, mid_top)]
        x = x1 + reg["channel"]

    # Pairs H0, residual, H1: the outer ones flush with the core edges, the
    # residual one with its channel over the middle of the lanes
    pair_w = 2.0 * sram_w + mac["pair_channel"]
    lanes_box = regions["lanes"][0]
    pair_x = [core.x0, None, snap_down(core.x1 - pair_w, site)]
    low = pair_x[0] + pair_w + 2.0 * mac["halo"]
    high = pair_x[2] - pair_w - 2.0 * mac["halo"]
    if high < low:
        sys.exit("floorplan: the SRAM pairs do not fit across the core")
    centre = (lanes_box.x0 + lanes_box.x1) / 2.0 - pair_w / 2.0
    pair_x[1] = snap(min(max(centre, low), high), site)

    slots, channels = [], []
    for pair, x in zip(mac["pair"], pair_x):
        east_x = snap_up(x + sram_w + mac["pair_channel"], site)
        slots.append((pair["name"], pair["patterns"], x, east_x, band_y))
        channels.append(Box(x + sram_w, band_y, east_x, core.y1))

    # Report buffer in the south half against the east edge, pins west
    south_box = regions[east_south][0]
    phase = mac["report_phase"]
    report_x = snap_down(core.x1 - report_w - phase, mac["report_grid"]) + phase
    report_y = snap_up(south_box.y0 + mac["halo"], macro_grid)
    report_box = Box(report_x - mac["halo"], report_y - mac["halo"], core.x1, report_y + report_h + mac["halo"])

    # South band: APB block at the east end under the report unit, the
    # sequencer on the rest
    seq_unit, apb_unit = reg["south_band"]
    apb_w = max(area.get(apb_unit, 0.0) / (density * south_h), 10.0)
    apb_x0 = snap(core.x1 - apb_w, site)
    regions[apb_unit] = [Box(apb_x0, core.y0, core.x1, mid_bottom)]
    regions[seq_unit] = [Box(core.x0, core.y0, snap(apb_x0 - reg["channel"], site), mid_bottom)]

    # The memory bank holds the read registers in the channels and the
    # strip under the band
    regions["membank"] = [strip] + channels

    hold = []
    for channel in channels:
        hold.append(Box(channel.x0, channel.y0, channel.x0 + mac["hold_strip"], channel.y1))
        hold.append(Box(channel.x1 - mac["hold_strip"], channel.y0, channel.x1, channel.y1))
    hold.append(Box(report_box.x0 - mac["hold_strip"], report_box.y0, report_box.x0, report_box.y1))

    # Density of each region: cells over the free area of its boxes
    keepouts = [Box(s[2] - mac["halo"], band_y - mac["halo"], s[2] + sram_w + mac["halo"], core.y1) for s in slots]
    keepouts += [Box(s[3] - mac["halo"], band_y - mac["halo"], s[3] + sram_w + mac["halo"], core.y1) for s in slots]
    keepouts += [report_box]
    report = []
    failed = False
    for unit, boxes in regions.items():
        free = sum(box.area for box in boxes) - sum(box.overlap(k) for box in boxes for k in keepouts)
        local = area.get(unit, 0.0) / free if free > 0 else float("inf")
        failed |= local > reg["max_density"]
        report.append((unit, area.get(unit, 0.0), free, local))

    print(f"die        {die.x1:8.3f} x {die.y1:8.3f} um   aspect {die.x1 / die.y1:.3f}")
    print(f"core       {core.x1 - core.x0:8.3f} x {core.y1 - core.y0:8.3f} um   "
          f"utilization {(cell_area + macro_area) / core.area * 100.0:.1f}%  "
          f"(cells {cell_area:.1f} um2, macros {macro_area:.1f} um2)")
    print(f"\n{'region':<10} {'cells um2':>10} {'free um2':>10} {'density':>8}   boxes")
    for unit, cells, free, local in report:
        boxes = " ".join(box.tcl() for box in regions[unit])
        print(f"{unit:<10} {cells:>10.1f} {free:>10.1f} {local * 100.0:>7.1f}%   {boxes}")
    unplaced = sorted(set(area) - set(regions))
    print(f"no region  {', '.join(f'{unit} {area[unit]:.1f} um2' for unit in unplaced)}")
    if failed:
        sys.exit(f"floorplan: a region is over {reg['max_density'] * 100:.0f}% density")

    if lef_pins is None:
        pins = place_pins(read_ports(args.netlist), die, core, regions, settings)
    else:
        pins = pins_of_lef(lef_pins, read_ports(args.netlist), die)
    write_plan(args.output, die, core, slots, report_x, report_y, regions, hold, pins, absorbed, settings)


def spread(names, start, stop):
    if not names:
        return []
    step = (stop - start) / len(names)
    return [(name, start + (index + 0.5) * step) for index, name in enumerate(names)]


def place_pins(ports, die, core, regions, settings):
    pins = settings["pins"]

    def group(prefixes):
        return [port for port in ports if any(port.startswith(prefix) for prefix in prefixes)]

    west = group(pins["west"])
    east = group(pins["east"])
    placed = []
    box = regions["input"][0]
    placed += [(name, pins["west_layer"], 0.0, y) for name, y in spread(west, box.y0, box.y1)]
    box = regions["report"][0]
    placed += [(name, pins["east_layer"], die.x1, y) for name, y in spread(east, box.y0, box.y1)]

    # South edge from the data flow: clock and reset at the west corner,
    # a scan pair under each chain's stripe, the last chain's and APB's
    # pins under the APB block
    apb = regions["apb"][0]
    chains = sum(1 for port in ports if port.startswith("scan_in["))
    span = apb.x0 - core.x0
    south = []
    south.append(("clk", core.x0 + 0.5))
    south.append(("rst_n", core.x0 + 1.5))
    south.append(("test_mode", core.x0 + 2.5))
    south.append(("scan_en", core.x0 + 0.5 * span))
    for index in range(chains - 1):
        x = core.x0 + (index + 0.5) * span / (chains - 1)
        south.append((f"scan_in[{index}]", x - 0.4))
        south.append((f"scan_out[{index}]", x + 0.4))
    south.append((f"scan_in[{chains - 1}]", apb.x0 + 0.5))
    south.append((f"scan_out[{chains - 1}]", apb.x0 + 1.0))
    apb_ports = group(["apb_"])
    south += spread(apb_ports, apb.x0 + 1.5, apb.x1 - 2.5)
    south.append(("presetn", apb.x1 - 2.0))
    south.append(("pclk", apb.x1 - 1.0))

    names = {name for name, _ in south}
    missing = [port for port in ports if port not in names and port not in west and port not in east]
    if missing:
        sys.exit(f"floorplan: no side for the ports {' '.join(missing)}")

    # Keep pins apart by at least two M5 tracks, in the order wanted
    pitch = 0.096
    south.sort(key=lambda item: item[1])
    last = core.x0 - pitch
    for name, x in south:
        x = max(x, last + pitch)
        last = x
        placed.append((name, pins["south_layer"], x, 0.0))
    if last > core.x1:
        sys.exit("floorplan: the south pins do not fit")
    return placed


def write_plan(path, die, core, slots, report_x, report_y, regions, hold, pins, absorbed, settings):
    mac = settings["macros"]
    lines = ["# Written by floorplan.py from the synthesized netlist", ""]
    lines.append(f"set die_area  {die.tcl()}")
    lines.append(f"set core_area {core.tcl()}")
    lines.append(f"set sram_master   {mac['sram']}")
    lines.append(f"set report_master {mac['report']}")
    lines.append(f"set macro_halo    {mac['halo']}")
    lines.append("")
    lines.append("set sram_slots {")
    for name, patterns, west_x, east_x, y in slots:
        lines.append(f"    {{{name} {{{' '.join(patterns)}}} {west_x:.3f} {east_x:.3f} {y:.3f}}}")
    lines.append("}")
    lines.append(f"set report_slot {{{report_x:.3f} {report_y:.3f}}}")
    lines.append("")
    lines.append("set regions {")
    for unit, boxes in regions.items():
        prefixes = " ".join("{" + p + "}" for p in settings["units"][unit])
        lines.append(f"    {{{unit} {{{prefixes}}} {{{' '.join(box.tcl() for box in boxes)}}}}}")
    lines.append("}")
    lines.append(f"set hold_strips {{{' '.join(box.tcl() for box in hold)}}}")
    lines.append("")
    lines.append("set absorbed {")
    for name, unit in sorted(absorbed.items()):
        lines.append(f"    {{{name}}} {unit}")
    lines.append("}")
    lines.append("")
    lines.append("set pins {")
    for name, layer, x, y in pins:
        lines.append(f"    {{{name} {layer} {x:.3f} {y:.3f}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--outline-lef", help="take the die and the pins from this LEF abstract")
    parser.add_argument("--set", action="append", default=[], metavar="SECTION.NAME=VALUE",
                        help="a value of floorplan.toml for this build")
    parser.add_argument("--spares", help="spare cell plan, whose area joins the regions")
    parser.add_argument("-o", "--output", required=True)
    plan(parser.parse_args())


if __name__ == "__main__":
    main()
