#!/usr/bin/env python3
"""Outline, macro places and pin places of one level, from its netlist figures."""

import argparse
import configparser
import json
import math
import re
from pathlib import Path

SITE = 0.054
M5_PITCH = 0.048
M5_OFFSET = 0.012
M4_PITCH = 0.048
M4_OFFSET = 0.012
# Macro corners sit on this step so that their M4 pins meet the M4 tracks and
# rows start clean above and below them.
MACRO_STEP = 2.16
# Partition outlines: whole sites and whole M5 tracks across, pairs of rows up
WIDTH_STEP = 0.432
HEIGHT_STEP = 0.54


def read_settings(path):
    parser = configparser.ConfigParser(inline_comment_prefixes=("#",))
    parser.read(path)
    return parser


def up(value, step):
    return math.ceil(round(value / step, 6)) * step


def down(value, step):
    return math.floor(round(value / step, 6)) * step


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bus_bits(ports, pattern):
    """Port names matching a bus pattern, highest bit first."""
    regex = re.compile(pattern)
    names = [port["name"] for port in ports if regex.fullmatch(port["name"])]
    return sorted(names, key=natural, reverse=True)


class Plan:
    def __init__(self, level, width, height, margin):
        self.level = level
        self.width = round(width, 4)
        self.height = round(height, 4)
        self.margin = margin
        self.macros = []
        self.blockages = []
        self.pins = {}
        self.figures = {}

    @property
    def core(self):
        return [self.margin, self.margin, self.width - self.margin, self.height - self.margin]

    def place(self, macro, x, y, orientation, role):
        self.macros.append({
            "name": macro["name"], "master": macro["master"], "role": role,
            "x": round(x, 4), "y": round(y, 4), "orientation": orientation,
            "width": macro["width"], "height": macro["height"],
        })

    def pin_row(self, names, edge, start, pitch):
        """Pins along a top or bottom edge, from x = start rightwards, on M5 tracks."""
        x = up(start - M5_OFFSET, M5_PITCH) + M5_OFFSET
        for name in names:
            self.pins[name] = {"edge": edge, "layer": "M5", "x": round(x, 4)}
            x += pitch
        return x

    def pin_column(self, names, edge, start, pitch):
        """Pins along a left or right edge, from y = start upwards, on M4 tracks."""
        y = up(start - M4_OFFSET, M4_PITCH) + M4_OFFSET
        for name in names:
            self.pins[name] = {"edge": edge, "layer": "M4", "y": round(y, 4)}
            y += pitch
        return y

    def outline_tcl(self):
        die = f"0 0 {self.width:.4f} {self.height:.4f}"
        core = " ".join(f"{value:.4f}" for value in self.core)
        return f"initialize_floorplan -site asap7sc7p5t -die_area {{{die}}} -core_area {{{core}}}\n"

    def macros_tcl(self):
        lines = []
        for macro in self.macros:
            lines.append(
                f"place_macro -macro_name {{{macro['name']}}} -location {{{macro['x']:.4f} {macro['y']:.4f}}}"
                f" -orientation {macro['orientation']} -exact")
        for box in self.blockages:
            soft = " -soft" if box["soft"] else ""
            region = " ".join(f"{value:.4f}" for value in box["box"])
            lines.append(f"create_blockage -region {{{region}}}{soft}")
        return "\n".join(lines) + "\n"

    def pins_tcl(self):
        lines = []
        depth = 0.192
        for name, pin in self.pins.items():
            if pin["layer"] == "M5":
                y = self.height - depth / 2 if pin["edge"] == "top" else depth / 2
                location, size = f"{pin['x']:.4f} {y:.4f}", f"0.024 {depth}"
            else:
                x = self.width - depth / 2 if pin["edge"] == "right" else depth / 2
                location, size = f"{x:.4f} {pin['y']:.4f}", f"{depth} 0.024"
            lines.append(f"place_pin -pin_name {{{name}}} -layer {pin['layer']} -location {{{location}}}"
                         f" -pin_size {{{size}}}")
        return "\n".join(lines) + "\n"

    def record(self):
        return {
            "level": self.level, "die": [0, 0, self.width, self.height], "core": self.core,
            "macros": self.macros, "blockages": self.blockages, "pins": self.pins,
            "figures": self.figures,
        }


def final_cell_area(summary, floorplan):
    """Synthesized cells plus scan, grown by what the first placement added, with the spare groups."""
    scanned = summary["cell_area"] + summary["scan_growth"]
    return scanned * (1 + floorplan.getfloat("growth") / 100) * (1 + floorplan.getfloat("spares") / 100)


def macro_groups(summary, settings):
    """Macros by role, found by master and by the name patterns of the settings."""
    roles = settings["macros"]
    groups = {}
    for macro in sorted(summary["macros"], key=lambda item: natural(item["name"])):
        role = None
        for key, rule in roles.items():
            master, _, pattern = rule.partition(" ")
            if macro["master"] == master and re.search(pattern.strip() or ".", macro["name"], re.I):
                role = key
                break
        if role is None:
            raise SystemExit(f"macro {macro['name']} ({macro['master']}) matches no role in [macros]")
        groups.setdefault(role, []).append(macro)
    return groups


# Port slice

def slice_plan(summary, settings):
    floorplan = settings["floorplan"]
    margin = floorplan.getfloat("margin")
    halo = floorplan.getfloat("halo")
    channel = floorplan.getfloat("pair_channel")
    groups = macro_groups(summary, settings)
    for role, count in (("ingress", 4), ("egress", 4), ("staging", 1), ("slot_map", 1), ("slot_tag", 1)):
        if len(groups.get(role, [])) != count:
            raise SystemExit(f"expected {count} {role} macros, found {len(groups.get(role, []))}")
    buffer_width = groups["ingress"][0]["width"]
    buffer_height = groups["ingress"][0]["height"]

    # Outline: the buffer row sets the width, the cell area the height
    pair_width = 2 * buffer_width + channel
    gap = floorplan.getfloat("pair_gap")
    core_width = up(4 * pair_width + 3 * gap, SITE)
    width = up(core_width + 2 * margin, WIDTH_STEP)
    core_width = width - 2 * margin
    macro_area = sum(m["width"] * m["height"] for m in summary["macros"])
    cells = final_cell_area(summary, floorplan)
    target = floorplan.getfloat("target_util") / 100
    core_height = (macro_area + cells / target) / core_width
    staging = groups["staging"][0]
    fabric_band_min = floorplan.getfloat("fabric_band_min")
    client_band_min = staging["height"] + 2 * halo + floorplan.getfloat("client_rows_min")
    least = buffer_height + fabric_band_min + client_band_min
    height = up(max(core_height, least) + 2 * margin, HEIGHT_STEP)
    plan = Plan("tsf_slice", width, height, margin)
    core_x0, core_y0, core_x1, core_y1 = plan.core
    spare = (core_y1 - core_y0) - least
    fabric_band = fabric_band_min + spare * floorplan.getfloat("fabric_share")

    # Buffer row: four facing pairs, ingress towards the transmit pins
    row_y = core_y0 + up(fabric_band, MACRO_STEP)
    pairs = [groups["ingress"][0:2], groups["ingress"][2:4], groups["egress"][0:2], groups["egress"][2:4]]
    names = ["ingress_a", "ingress_b", "egress_a", "egress_b"]
    x = core_x0
    for name, pair in zip(names, pairs):
        plan.place(pair[0], x, row_y, "MY", name)
        plan.place(pair[1], up(x + buffer_width + channel - core_x0, SITE) + core_x0, row_y, "R0", name)
        x = up(x + pair_width + gap - core_x0, SITE) + core_x0

    # Client band: staging and slot map face each other beside the ingress pins,
    # the slot tag stands in the far corner beside the egress pins.
    top_y = core_y0 + down(core_y1 - core_y0 - staging["height"], MACRO_STEP)
    plan.place(staging, core_x0, top_y, "MY", "staging")
    slot_map = groups["slot_map"][0]
    map_x = core_x0 + up(staging["width"] + floorplan.getfloat("staging_channel"), SITE)
    map_y = core_y0 + down(core_y1 - core_y0 - slot_map["height"], MACRO_STEP)
    plan.place(slot_map, map_x, map_y, "R0", "slot_map")
    slot_tag = groups["slot_tag"][0]
    tag_x = core_x0 + down(core_x1 - core_x0 - slot_tag["width"], SITE)
    plan.place(slot_tag, tag_x, map_y, "R0", "slot_tag")

    # Pins: client buses on the outer edge, fabric and control pins on the fabric edge
    pins = settings["pins"]
    ports = summary["ports"]
    ingress = ["ing_valid", "ing_first"] + bus_bits(ports, r"ing_ctx\[\d+\]") + bus_bits(ports, r"ing_data\[\d+\]")
    egress = ["egr_valid", "egr_first"] + bus_bits(ports, r"egr_ctx\[\d+\]") + bus_bits(ports, r"egr_data\[\d+\]")
    client_pitch = pins.getfloat("client_pitch")
    half = width / 2
    plan.pin_row(ingress, "top", (half - len(ingress) * client_pitch) / 2, client_pitch)
    plan.pin_row(egress, "top", half + (half - len(egress) * client_pitch) / 2, client_pitch)

    fabric = (["grant_valid"] + bus_bits(ports, r"grant_slot\[\d+\]")
              + bus_bits(ports, r"ftx_side\[\d+\]") + bus_bits(ports, r"ftx_data\[\d+\]")
              + bus_bits(ports, r"frx_data\[\d+\]") + bus_bits(ports, r"frx_side\[\d+\]"))
    fabric_pitch = pins.getfloat("fabric_pitch")
    edge_gap = pins.getfloat("edge_gap")
    fabric_start = width - edge_gap - len(fabric) * fabric_pitch
    plan.pin_row(fabric, "bottom", fabric_start, fabric_pitch)
    control = (["ring_in_valid"] + bus_bits(ports, r"ring_in_data\[\d+\]")
               + ["ring_out_valid"] + bus_bits(ports, r"ring_out_data\[\d+\]")
               + bus_bits(ports, r"scan_in\[\d+\]") + bus_bits(ports, r"scan_out\[\d+\]")
               + ["scan_en", "scan_mode"] + bus_bits(ports, r"slice_id\[\d+\]")
               + ["ring_clk", "ring_rst_n", "rst_n", "tb_sync", "tb_page", "tb_switch", "clk"])
    # Ring, resets and clock sit beside the fabric pins on the side of the top
    # region, with the clock nearest the die's centre line.
    control_pitch = pins.getfloat("control_pitch")
    plan.pin_row(control, "bottom", fabric_start - edge_gap - len(control) * control_pitch, control_pitch)
    check_ports(plan, ports)

    plan.figures = {
        "macro_area": round(macro_area, 1), "cell_area": round(cells, 1),
        "core_area": round((core_x1 - core_x0) * (core_y1 - core_y0), 1),
        "fabric_span": [plan.pins[fabric[0]]["x"], plan.pins[fabric[-1]]["x"]],
    }
    plan.figures["util_pct"] = round(100 * cells / (plan.figures["core_area"] - macro_area), 1)
    return plan


def check_ports(plan, ports):
    missing = [port["name"] for port in ports if port["name"] not in plan.pins]
    extra = [name for name in plan.pins if name not in {port["name"] for port in ports}]
    if missing or extra:
        raise SystemExit(f"pin plan and ports differ: missing {missing[:8]}, unknown {extra[:8]}")
    for name, pin in plan.pins.items():
        position = pin["x"] if pin["layer"] == "M5" else pin["y"]
        extent = plan.width if pin["layer"] == "M5" else plan.height
        if not 0 < position < extent:
            raise SystemExit(f"pin {name} falls off its edge at {position}")


# Die arrangement shared by the fabric and the top

FABRIC_NAMES = {
    "ftx_data": "in{p}_data", "ftx_side": "in{p}_side", "frx_data": "out{p}_data",
    "frx_side": "out{p}_side", "grant_valid": "grant{p}_valid", "grant_slot": "grant{p}_slot",
}
SLICE_PLACES = {"u_slice0": "R0", "u_slice1": "MY", "u_slice2": "MX", "u_slice3": "R180"}


def slice_fabric_pins(slice_record):
    """The slice's pins that meet the fabric, as (slice pin, fabric name pattern, bit)."""
    for name, pin in slice_record["pins"].items():
        base, _, bit = name.partition("[")
        if base in FABRIC_NAMES:
            yield name, pin, FABRIC_NAMES[base], bit


def arrangement(slice_record, fabric_summary, fabric_settings, top_settings, top_area):
    """Places of the partitions on the die. The fabric starts just left of the slices' fabric
    pins and ends at the right die edge, and the top region takes the rest of the band."""
    die = top_settings["die"]
    margin = die.getfloat("margin")
    channel = die.getfloat("channel")
    slice_width, slice_height = slice_record["die"][2], slice_record["die"][3]
    # The mirrored copies move by half an M5 pitch so that their pins stay on the top's tracks.
    mirror_shift = M5_PITCH / 2
    width = 2 * margin + up(2 * slice_width + channel + mirror_shift, SITE)
    right_x = margin + slice_width + channel + mirror_shift
    places = {"u_slice0": margin, "u_slice1": right_x, "u_slice2": margin, "u_slice3": right_x}

    # Fabric pin span over all four orientations
    span = [slice_pin_x({"x": x, "orientation": SLICE_PLACES[name]}, slice_width, pin["x"])
            for name, x in places.items() for _, pin, _, _ in slice_fabric_pins(slice_record)]
    edge_gap = fabric_settings["pins"].getfloat("edge_gap")
    fabric_x = down(min(span) - edge_gap, M5_PITCH)

    # The calendars follow the pins a halo later, and the fabric ends with them.
    floorplan = fabric_settings["floorplan"]
    fabric_margin = floorplan.getfloat("margin")
    halo = floorplan.getfloat("halo")
    calendars = fabric_summary["macros"]
    fabric_width = up(max(span) - fabric_x + halo + calendar_length(calendars, floorplan) + fabric_margin,
                      WIDTH_STEP)
    if fabric_x + fabric_width > width - margin:
        raise SystemExit(f"the fabric ends at {fabric_x + fabric_width:.2f} um, past the die's core")

    macro_area = sum(m["width"] * m["height"] for m in calendars)
    fabric_cells = final_cell_area(fabric_summary, floorplan)
    fabric_target = floorplan.getfloat("target_util") / 100
    # The calendars stand on the core's lower edge, with a halo above them.
    least = max(m["height"] for m in calendars) + halo + 2 * fabric_margin
    core_width = fabric_width - 2 * fabric_margin
    needed = (macro_area + fabric_cells / fabric_target) / core_width + 2 * fabric_margin
    band = up(max(needed, least), HEIGHT_STEP)

    # The top region is what the band leaves left of the fabric's channel.
    region = down(fabric_x - channel - margin, SITE)
    top_needed = top_area / (die.getfloat("top_util") / 100 * band)
    if region < top_needed:
        raise SystemExit(f"top region of {region:.1f} um is short of the {top_needed:.1f} um its cells need")

    # Rows between the die edge and the slices hold the client ports' buffers.
    port_rows = die.getfloat("port_rows")
    height = 2 * (margin + port_rows) + 2 * slice_height + 2 * channel + band
    band_y = margin + port_rows + slice_height + channel
    return {
        "die": [0, 0, round(width, 4), round(height, 4)],
        "margin": margin, "channel": channel,
        "slice": {"width": slice_width, "height": slice_height},
        "port_rows": port_rows,
        "u_slice0": {"x": margin, "y": round(band_y + band + channel, 4), "orientation": "R0"},
        "u_slice1": {"x": round(right_x, 4), "y": round(band_y + band + channel, 4), "orientation": "MY"},
        "u_slice2": {"x": margin, "y": round(margin + port_rows, 4), "orientation": "MX"},
        "u_slice3": {"x": round(right_x, 4), "y": round(margin + port_rows, 4), "orientation": "R180"},
        "u_fabric": {"x": round(fabric_x, 4), "y": round(band_y, 4), "orientation": "R0",
                     "width": round(fabric_width, 4), "height": round(band, 4)},
        "top_region": [margin, round(band_y, 4), round(margin + region, 4), round(band_y + band, 4)],
    }


def calendar_length(calendars, floorplan):
    """Length of the row of calendar pairs, pins facing inside each pair."""
    width = calendars[0]["width"]
    pair_width = up(2 * width + floorplan.getfloat("pair_channel"), SITE)
    pair_step = pair_width + up(floorplan.getfloat("pair_gap"), SITE)
    return 3 * pair_step + pair_width


def slice_pin_x(place, slice_width, x):
    """Die x of a slice pin at local x, for the slice's orientation."""
    if place["orientation"] in ("MY", "R180"):
        return place["x"] + slice_width - x
    return place["x"] + x


# Fabric partition


def fabric_plan(summary, settings, slice_record, top_settings, top_area):
    floorplan = settings["floorplan"]
    margin = floorplan.getfloat("margin")
    halo = floorplan.getfloat("halo")
    layout = arrangement(slice_record, summary, settings, top_settings, top_area)
    place = layout["u_fabric"]
    plan = Plan("tsf_fabric", place["width"], place["height"], margin)
    core_x0, core_y0, core_x1, core_y1 = plan.core

    # Calendars: both pages of an input face each other, all at the right end
    groups = macro_groups(summary, settings)
    calendars = groups.get("calendar", [])
    if len(calendars) != 8:
        raise SystemExit(f"expected 8 calendar macros, found {len(calendars)}")
    channel = floorplan.getfloat("pair_channel")
    width = calendars[0]["width"]
    pair_width = up(2 * width + channel, SITE)
    pair_step = pair_width + up(floorplan.getfloat("pair_gap"), SITE)
    x = core_x0 + down(core_x1 - core_x0 - 3 * pair_step - pair_width, SITE)
    y = core_y0 + down((core_y1 - core_y0 - calendars[0]["height"]) / 2, MACRO_STEP)
    calendar_x = x
    for port in range(4):
        pair = calendars[2 * port:2 * port + 2]
        plan.place(pair[0], x, y, "MY", f"calendar{port}")
        plan.place(pair[1], x + up(width + channel, SITE), y, "R0", f"calendar{port}")
        x += pair_step

    # Pins: each port under its slice's fabric pins, ring and clock on the left edge
    slice_width = layout["slice"]["width"]
    for port, instance in enumerate(("u_slice0", "u_slice1", "u_slice2", "u_slice3")):
        edge = "top" if port < 2 else "bottom"
        for name, pin, pattern, bit in slice_fabric_pins(slice_record):
            fabric_name = pattern.format(p=port) + (f"[{bit}" if bit else "")
            local = slice_pin_x(layout[instance], slice_width, pin["x"]) - place["x"]
            plan.pins[fabric_name] = {"edge": edge, "layer": "M5", "x": round(local, 4)}
    ports = summary["ports"]
    left = (["clk", "rst_n", "tb_sync", "tb_page", "tb_switch", "ring_clk", "ring_rst_n"]
            + ["ring_in_valid"] + bus_bits(ports, r"ring_in_data\[\d+\]")
            + ["ring_out_valid"] + bus_bits(ports, r"ring_out_data\[\d+\]")
            + ["scan_en", "scan_mode"] + bus_bits(ports, r"scan_in\[\d+\]") + bus_bits(ports, r"scan_out\[\d+\]"))
    pitch = settings["pins"].getfloat("control_pitch")
    plan.pin_column(left, "left", (plan.height - len(left) * pitch) / 2, pitch)
    check_ports(plan, ports)
    span = max(pin["x"] for pin in plan.pins.values() if pin["layer"] == "M5")
    if span > calendar_x - halo:
        raise SystemExit(f"fabric pins reach x = {span:.2f}, over the calendars at {calendar_x:.2f}")

    macro_area = sum(m["width"] * m["height"] for m in summary["macros"])
    cells = final_cell_area(summary, floorplan)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    plan.figures = {
        "macro_area": round(macro_area, 1), "cell_area": round(cells, 1), "core_area": round(core_area, 1),
        "util_pct": round(100 * cells / (core_area - macro_area), 1), "arrangement": layout,
    }
    return plan


def netlist_cell_area(netlist, top, lef_files):
    """Standard-cell area of a gate netlist with its flops swapped for scan, without linking its blocks."""
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = float(match.group(1)) * float(match.group(2))
    text = Path(netlist).read_text()
    body = re.search(rf"^module\s+{top}\b.*?^endmodule", text, re.M | re.S)
    if body is None:
        raise SystemExit(f"{netlist} has no module {top}")
    area = 0.0
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", body.group(0), re.M):
        master = match.group(1)
        scan = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        area += sizes.get(scan, sizes.get(master, 0.0))
    return area


# Top level

def top_plan(summary, settings, slice_record, fabric_record):
    die = settings["die"]
    layout = fabric_record["figures"]["arrangement"]
    width, height = layout["die"][2], layout["die"][3]
    margin = die.getfloat("margin")
    plan = Plan("tsf_top", width, height, margin)

    # Partitions as blocks in their mirrored places
    blocks = {macro["name"]: macro for macro in summary["macros"]}
    for name in ("u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_fabric"):
        if name not in blocks:
            raise SystemExit(f"the top netlist has no block {name}")
        place = layout[name]
        plan.place(blocks[name], place["x"], place["y"], place["orientation"], name)

    # Channels stay free of the top's own logic; repeaters may still go there.
    channel = layout["channel"]
    slice_height = layout["slice"]["height"]
    band_y0, band_y1 = layout["top_region"][1], layout["top_region"][3]
    fabric_x = layout["u_fabric"]["x"]
    left_x1 = margin + layout["slice"]["width"]
    right_x0 = layout["u_slice1"]["x"]
    fabric_x1 = fabric_x + layout["u_fabric"]["width"]
    port_rows = layout["port_rows"]
    boxes = [
        [margin, band_y0 - channel, width - margin, band_y0],
        [margin, band_y1, width - margin, band_y1 + channel],
        [left_x1, margin + port_rows, right_x0, band_y0 - channel],
        [left_x1, band_y1 + channel, right_x0, height - margin - port_rows],
        [layout["top_region"][2], band_y0, fabric_x, band_y1],
    ]
    # The band beyond the fabric's right end is top-level area too, like the
    # region at its left end.
    regions = [layout["top_region"]]
    if width - margin - fabric_x1 > 0.1:
        regions.append([round(fabric_x1, 4), band_y0, round(width - margin, 4), band_y1])
    for box in boxes:
        if box[2] - box[0] > 0.1 and box[3] - box[1] > 0.1:
            plan.blockages.append({"box": [round(value, 4) for value in box], "soft": True})

    # Pins: client buses over their slices, the rest on the left edge of the band
    slice_width = layout["slice"]["width"]
    for port in range(4):
        instance = f"u_slice{port}"
        edge = "top" if port < 2 else "bottom"
        for name, pin in slice_record["pins"].items():
            match = re.match(r"(ing|egr)_(.*)", name)
            if match and pin["edge"] == "top":
                top_name = f"{match.group(1)}{port}_{match.group(2)}"
                x = slice_pin_x(layout[instance], slice_width, pin["x"])
                plan.pins[top_name] = {"edge": edge, "layer": "M5", "x": round(x, 4)}
    ports = summary["ports"]
    left = (["scan_en", "scan_mode"] + bus_bits(ports, r"scan_in\[\d+\]") + bus_bits(ports, r"scan_out\[\d+\]")
            + ["ring_in_valid"] + bus_bits(ports, r"ring_in_data\[\d+\]")
            + ["ring_out_valid"] + bus_bits(ports, r"ring_out_data\[\d+\]")
            + ["ring_clk", "ring_rst_n", "rst_n", "frame_ref", "clk"])
    pitch = settings["pins"].getfloat("control_pitch")
    span = len(left) * pitch
    if span > band_y1 - band_y0:
        raise SystemExit(f"left-edge pins need {span:.1f} um, the band is {band_y1 - band_y0:.1f} um")
    plan.pin_column(left, "left", (band_y0 + band_y1 - span) / 2, pitch)
    check_ports(plan, ports)

    core = (width - 2 * margin) * (height - 2 * margin)
    region = layout["top_region"]
    region_area = (region[2] - region[0]) * (region[3] - region[1])
    cells = final_cell_area(summary, settings["floorplan"])
    plan.figures = {
        "macro_area": round(sum(m["width"] * m["height"] for m in summary["macros"]), 1),
        "cell_area": round(cells, 1), "core_area": round(core, 1), "region_area": round(region_area, 1),
        "util_pct": round(100 * cells / region_area, 1), "arrangement": layout, "top_regions": regions,
    }
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--summary", required=True, help="netlist figures of the level")
    parser.add_argument("--slice-plan", help="plan of the slice, for the fabric and the top")
    parser.add_argument("--fabric-plan", help="plan of the fabric, for the top")
    parser.add_argument("--top-settings", help="settings of the top, for the fabric")
    parser.add_argument("--top-netlist", help="netlist of the top, for the fabric")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs for the top's area")
    parser.add_argument("--out", required=True, help="folder for the plan and its Tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    summary = json.loads(Path(args.summary).read_text())
    if args.level == "tsf_slice":
        plan = slice_plan(summary, settings)
    elif args.level == "tsf_fabric":
        slice_record = json.loads(Path(args.slice_plan).read_text())
        top_settings = read_settings(args.top_settings)
        top_area = netlist_cell_area(args.top_netlist, "tsf_top", args.lef)
        grown = top_area * (1 + top_settings["floorplan"].getfloat("growth") / 100)
        plan = fabric_plan(summary, settings, slice_record, top_settings, grown)
    else:
        slice_record = json.loads(Path(args.slice_plan).read_text())
        fabric_record = json.loads(Path(args.fabric_plan).read_text())
        plan = top_plan(summary, settings, slice_record, fabric_record)

    out = Path(args.out)
    (out / "1_outline.tcl").write_text(plan.outline_tcl())
    (out / "1_macros.tcl").write_text(plan.macros_tcl())
    (out / "1_pins.tcl").write_text(plan.pins_tcl())
    (out / "1_plan.json").write_text(json.dumps(plan.record(), indent=1) + "\n")
    figures = plan.figures
    print(f"{plan.level}: die {plan.width:.2f} x {plan.height:.2f} um, "
          f"macros {figures['macro_area']} um2, cells {figures['cell_area']} um2, "
          f"utilization {figures['util_pct']}% planned")


if __name__ == "__main__":
    main()
