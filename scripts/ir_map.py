#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import struct
import sys
import textwrap
import tomllib
import zlib

import numpy as np

RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
PIXELS_PER_UM = 1.25


class InputError(Exception):
    pass


# IR RESULTS

def read_voltages(path, net):
    name = os.path.basename(path)
    if not os.path.isfile(path):
        raise InputError(f"{name}: missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{name}: empty")
    instances, xs, ys, volts = [], [], [], []
    with open(path, encoding="utf-8", newline="") as text:
        for number, line in enumerate(text, 1):
            if not line.endswith("\n"):
                raise InputError(f"{name}:{number}: unparsed line (no line end): {line[:80]}")
            if number == 1:
                if line.rstrip("\r\n") != VOLTAGE_HEADER:
                    raise InputError(f"{name}:1: unparsed line (not the voltage header): {line.strip()[:80]}")
                continue
            fields = line.rstrip("\r\n").split(",")
            try:
                if len(fields) != 6 or fields[1] != net or not fields[0]:
                    raise ValueError
                x, y, volt = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(math.isfinite(value) for value in (x, y, volt)):
                    raise ValueError
            except ValueError:
                raise InputError(f"{name}:{number}: unparsed line: {line.strip()[:80]}") from None
            instances.append(fields[0])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not instances:
        raise InputError(f"{name}: no nodes below the header")
    return {"instance": instances, "x": np.array(xs), "y": np.array(ys), "volt": np.array(volts)}


def read_ir_log(path, net):
    name = os.path.basename(path)
    if not os.path.isfile(path):
        raise InputError(f"{name}: missing")
    with open(path, encoding="utf-8", errors="replace") as text:
        log = text.read()
    if not log.strip():
        raise InputError(f"{name}: empty")
    nets = set(re.findall(r"^Net\s*:\s*(\S+)\s*$", log, flags=re.M))
    if nets != {net}:
        raise InputError(f"{name}: the report is not for net {net} alone ({', '.join(sorted(nets)) or 'no net line'})")
    fields = {}
    for key, label, pattern in (("supply", "supply voltage", r"^Supply voltage\s*:\s*(\S+)\s*V\s*$"),
                                ("power", "total power", r"^Total power\s*:\s*(\S+)\s*W\s*$")):
        found = re.findall(pattern, log, flags=re.M)
        if len(found) != 1:
            raise InputError(f"{name}: {len(found)} {label} lines, expected one")
        fields[key] = found[0]
    try:
        supply = float(fields["supply"])
        power = float(fields["power"])
    except ValueError:
        raise InputError(f"{name}: unparsed supply voltage or total power") from None
    return {"supply": supply, "power": power}


def read_power_corner(folder):
    logs = sorted(glob.glob(os.path.join(folder, "*.log")))
    if not logs:
        raise InputError(f"{folder}: no power check log")
    corners = set()
    for path in logs:
        with open(path, encoding="utf-8", errors="replace") as text:
            for line in text:
                corners.update(re.findall(r"asap7sc7p5t_\w+?_(SS|TT|FF)_nldm", line))
    if len(corners) != 1:
        raise InputError(f"{folder}: no library corner named in the power check log" if not corners
                         else f"{folder}: the power check log names several corners: {', '.join(sorted(corners))}")
    return corners.pop()


# LAYOUT

def def_point(text, previous):
    values = text.split()
    return tuple(previous[index] if value == "*" else int(value) for index, value in enumerate(values))


def read_def(path, strap_layers):
    if not os.path.isfile(path):
        raise InputError(f"{os.path.basename(path)}: missing")
    units = die = None
    masters = {}
    blockages = []
    straps = {net: [] for net in RAILS}
    section = net = None
    segment = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s*SHAPE\s+\S+\s+)?"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    with open(path, encoding="utf-8", errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise InputError(f"{os.path.basename(path)}: the die area is not a rectangle")
                    die = numbers
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "SPECIALNETS":
                    break
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"] and "RECT" in words:
                numbers = [int(word) for word in words[words.index("RECT"):] if re.fullmatch(r"-?\d+", word)]
                blockages.append(numbers[:4])
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    continue
                match = segment.search(line)
                if match and net in straps and match.group(1) in strap_layers and int(match.group(2)) > 0:
                    start = (int(match.group(3)), int(match.group(4)))
                    end = def_point(f"{match.group(5)} {match.group(6)}", start)
                    straps[net].append((match.group(1), int(match.group(2)), start, end))
    name = os.path.basename(path)
    if not units or not die:
        raise InputError(f"{name}: no units or die area")
    if not masters:
        raise InputError(f"{name}: no components")
    for rail in RAILS:
        for layer in strap_layers:
            if not any(strap[0] == layer for strap in straps[rail]):
                raise InputError(f"{name}: no {layer} strap on {rail}")
    corner = [box for box in blockages if len(box) == 4 and box[2] == die[2] and box[1] == die[1]]
    if not corner:
        raise InputError(f"{name}: no placement blockage at the south-east die corner")
    scale = 1.0 / units
    die = [value * scale for value in die]
    keepout = [value * scale for value in corner[0]]
    rects = {}
    for rail in RAILS:
        rects[rail] = []
        for layer, width, start, end in straps[rail]:
            half = width / 2
            x0, x1 = sorted((start[0], end[0]))
            y0, y1 = sorted((start[1], end[1]))
            if y0 == y1:
                y0, y1 = y0 - half, y1 + half
            else:
                x0, x1 = x0 - half, x1 + half
            rects[rail].append((layer, x0 * scale, y0 * scale, x1 * scale, y1 * scale))
    return {"die": die, "masters": masters, "keepout": keepout, "straps": rects}


# BUMPS
# Each bump feeds its rail at several points on the straps under its pad, so the points are grouped by pad and a
# column is the middle of the VDD and VSS groups that share it.

def cluster(values, reach):
    groups = []
    for value in sorted(values):
        if groups and value - groups[-1][-1] < reach:
            groups[-1].append(value)
        else:
            groups.append([value])
    return [sum(group) / len(group) for group in groups]


def read_bumps(path, pad):
    name = os.path.basename(path)
    if not os.path.isfile(path):
        raise InputError(f"{name}: missing")
    with open(path, "rb") as text:
        try:
            sources = tomllib.load(text)["power"]["sources"]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            raise InputError(f"{name}: no [power] sources ({error})") from None
    bumps = []
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise InputError(f"{name}: no sources for {rail}")
        groups = []
        for point in points:
            if len(point) != 3 or not all(isinstance(value, (int, float)) for value in point[1:]):
                raise InputError(f"{name}: unparsed {rail} source {point}")
            x, y = point[1:]
            for group in groups:
                if any(abs(x - other_x) < pad and abs(y - other_y) < pad for other_x, other_y in group):
                    group.append((x, y))
                    break
            else:
                groups.append([(x, y)])
        for group in groups:
            bumps.append((rail, sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group)))
    columns = cluster({x for _, x, _ in bumps}, pad)
    rows = cluster({y for _, _, y in bumps}, pad)
    if len(columns) < 2 or len(rows) < 2:
        raise InputError(f"{name}: the sources do not form a bump array")
    pitches = np.diff(columns).tolist() + np.diff(rows).tolist()
    pitch = float(np.median(pitches))
    if max(abs(value - pitch) for value in pitches) > 0.01:
        raise InputError(f"{name}: the bumps are not on one pitch ({', '.join(f'{value:.2f}' for value in pitches)})")
    sites = {}
    for rail, x, y in bumps:
        column = min(range(len(columns)), key=lambda index: abs(columns[index] - x))
        row = min(range(len(rows)), key=lambda index: abs(rows[index] - y))
        sites[(column, row)] = rail
    empty = [(columns[column], rows[row]) for column in range(len(columns)) for row in range(len(rows))
             if (column, row) not in sites]
    if len(empty) != 1:
        raise InputError(f"{name}: expected one site of the bump array without a source, found {len(empty)}")
    placed = [(rail, columns[column], rows[row]) for (column, row), rail in sorted(sites.items())]
    return {"bumps": placed, "monitor": empty[0], "pitch": pitch}


# FIGURES

def worst_node(rail_data, drop, mask, masters, physical):
    candidates = np.flatnonzero(mask)
    if candidates.size == 0:
        return None
    worst = drop[candidates].max()
    tied = candidates[drop[candidates] >= worst - 1e-12]
    chosen = min((masters.get(rail_data["instance"][index]) in physical, rail_data["instance"][index], index)
                 for index in tied)[2]
    name = rail_data["instance"][chosen]
    return {"drop": float(worst), "x": float(rail_data["x"][chosen]), "y": float(rail_data["y"][chosen]),
            "instance": name.replace("\\", ""), "cell": masters.get(name, "?")}


# PICTURES

FONT = {
    "0": ("111", "101", "101", "101", "111"), "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"), "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"), "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"), "7": ("111", "001", "001", "001", "001"),
    "8": ("111", "101", "111", "101", "111"), "9": ("111", "101", "111", "001", "111"),
    ".": ("0", "0", "0", "0", "1"), " ": ("00", "00", "00", "00", "00"),
    "V": ("101", "101", "101", "101", "010"), "D": ("110", "101", "101", "101", "110"),
    "S": ("011", "100", "010", "001", "110"), "x": ("000", "101", "010", "101", "000"),
    "m": ("00000", "11110", "10101", "10101", "10101"),
}
RAMP = np.array([[0.00, 20, 30, 110], [0.25, 30, 110, 210], [0.50, 40, 180, 120], [0.75, 240, 200, 40],
                 [1.00, 200, 30, 30]])
OVER_LIMIT = (230, 0, 230)
EMPTY = (200, 200, 200)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def ramp(fraction):
    clipped = np.clip(fraction, 0.0, 1.0)
    colour = np.stack([np.interp(clipped, RAMP[:, 0], RAMP[:, channel]) for channel in (1, 2, 3)], axis=-1)
    colour[fraction > 1.0] = OVER_LIMIT
    return colour


def text_width(text, size):
    return sum((len(FONT[char][0]) + 1) * size for char in text) - size


def draw_text(image, text, left, top, size, colour):
    for char in text:
        glyph = FONT[char]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + column * size
                    y = top + row * size
                    image[y:y + size, x:x + size] = colour
        left += (len(glyph[0]) + 1) * size


def fill_rect(image, x0, y0, x1, y1, colour, alpha=1.0):
    height, width = image.shape[:2]
    x0, x1 = max(0, int(round(x0))), min(width, max(int(round(x1)), int(round(x0)) + 1))
    y0, y1 = max(0, int(round(y0))), min(height, max(int(round(y1)), int(round(y0)) + 1))
    if x0 < x1 and y0 < y1:
        image[y0:y1, x0:x1] = (1 - alpha) * image[y0:y1, x0:x1] + alpha * np.array(colour, dtype=float)


def outline(image, x0, y0, x1, y1, colour, dash=0):
    for step in range(int(round(x0)), int(round(x1)) + 1):
        if not dash or (step // dash) % 2 == 0:
            fill_rect(image, step, y0, step + 1, y0 + 1, colour)
            fill_rect(image, step, y1, step + 1, y1 + 1, colour)
    for step in range(int(round(y0)), int(round(y1)) + 1):
        if not dash or (step // dash) % 2 == 0:
            fill_rect(image, x0, step, x0 + 1, step + 1, colour)
            fill_rect(image, x1, step, x1 + 1, step + 1, colour)


def ring(image, centre_x, centre_y, inner, outer, colour):
    rows, columns = np.ogrid[:image.shape[0], :image.shape[1]]
    distance = np.hypot(columns - centre_x, rows - centre_y)
    image[(distance >= inner) & (distance <= outer)] = colour


def draw_map(rail, title_text, data, drop_scaled, limit_mv, layout, bumps, band, worst, pad):
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    map_width = int(math.ceil((die_x1 - die_x0) * PIXELS_PER_UM))
    map_height = int(math.ceil((die_y1 - die_y0) * PIXELS_PER_UM))
    size = 2
    margin = 10
    title = 5 * size + 8
    bar_left = margin + map_width + 14
    bar_width = 12
    labels = [f"{limit_mv:.1f}", f"{limit_mv / 2:.1f}", "0"]
    width = bar_left + bar_width + 6 + max(text_width(label, size) for label in labels + ["mV"]) + margin
    height = margin + title + map_height + margin
    image = np.full((height, width, 3), 255.0)
    top = margin + title

    def px(x, y):
        return margin + (x - die_x0) * PIXELS_PER_UM, top + (die_y1 - y) * PIXELS_PER_UM

    # drop per pixel
    heat = np.full((map_height, map_width), -np.inf)
    columns = np.clip(((data["x"] - die_x0) * PIXELS_PER_UM).astype(int), 0, map_width - 1)
    rows = np.clip(((die_y1 - data["y"]) * PIXELS_PER_UM).astype(int), 0, map_height - 1)
    np.maximum.at(heat, (rows, columns), drop_scaled)

    # Nodes sit on the rails at each cell's pin, so wide cells leave pixels without one. Those are filled from
    # their neighbours, twice, which spans the widest decap without spilling far into the macros.
    for _ in range(2):
        padded = np.pad(heat, 1, constant_values=-np.inf)
        around = np.max([padded[1 + dy:1 + dy + map_height, 1 + dx:1 + dx + map_width]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        heat = np.where(np.isfinite(heat), heat, around)
    colour = np.where(np.isfinite(heat)[..., None], ramp(np.where(np.isfinite(heat), heat, 0.0) / limit_mv),
                      np.array(EMPTY, dtype=float))
    image[top:top + map_height, margin:margin + map_width] = colour

    # straps
    for layer, alpha in (("M8", 0.22), ("M9", 0.35)):
        for strap_layer, x0, y0, x1, y1 in layout["straps"][rail]:
            if strap_layer == layer:
                left, upper = px(x0, y1)
                right, lower = px(x1, y0)
                fill_rect(image, left, upper, right, lower, BLACK, alpha)

    # keep-out
    left, upper = px(layout["keepout"][0], layout["keepout"][3])
    right, lower = px(layout["keepout"][2], layout["keepout"][1])
    fill_rect(image, left, upper, right, lower, (96, 96, 96))
    outline(image, left, upper, right - 1, lower - 1, WHITE)

    # bumps
    half = pad / 2
    for bump_rail, x, y in bumps["bumps"]:
        left, upper = px(x - half, y + half)
        right, lower = px(x + half, y - half)
        if bump_rail == rail:
            outline(image, left - 1, upper - 1, right + 1, lower + 1, BLACK)
            outline(image, left, upper, right, lower, WHITE)
            outline(image, left + 1, upper + 1, right - 1, lower - 1, WHITE)
        else:
            outline(image, left, upper, right, lower, (120, 120, 120))
    monitor_x, monitor_y = px(*bumps["monitor"])
    for step in range(-int(half * PIXELS_PER_UM), int(half * PIXELS_PER_UM) + 1):
        fill_rect(image, monitor_x + step - 1, monitor_y + step - 1, monitor_x + step + 1, monitor_y + step + 1, WHITE)
        fill_rect(image, monitor_x + step - 1, monitor_y - step - 1, monitor_x + step + 1, monitor_y - step + 1, WHITE)

    # east band and worst cell
    left, upper = px(band[0], band[3])
    right, lower = px(band[2], band[1])
    outline(image, left, upper, right - 1, lower - 1, WHITE, dash=3)
    worst_x, worst_y = px(worst["x"], worst["y"])
    ring(image, worst_x, worst_y, 5.5, 9.5, BLACK)
    ring(image, worst_x, worst_y, 6.5, 8.5, WHITE)

    left, upper = px(die_x0, die_y1)
    right, lower = px(die_x1, die_y0)
    outline(image, left - 1, upper - 1, right, lower, BLACK)

    # title and colour bar
    draw_text(image, title_text, margin, margin, size, BLACK)
    levels = np.linspace(1.0, 0.0, map_height)[:, None] * np.ones((1, bar_width))
    image[top:top + map_height, bar_left:bar_left + bar_width] = ramp(levels)
    outline(image, bar_left - 1, top - 1, bar_left + bar_width, top + map_height, BLACK)
    for label, fraction in zip(labels, (0.0, 0.5, 1.0)):
        label_top = int(top + fraction * (map_height - 1) - 5 * size / 2)
        label_top = min(max(label_top, top), top + map_height - 5 * size)
        draw_text(image, label, bar_left + bar_width + 6, label_top, size, BLACK)
    draw_text(image, "mV", bar_left + bar_width + 6, margin, size, BLACK)
    return np.clip(np.round(image), 0, 255).astype(np.uint8)


def png_bytes(image, notes):
    height, width = image.shape[:2]

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)

    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    for key, value in notes.items():
        data += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
    return data + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")


# TABLE

def rst_table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def write_rst(path, context):
    run = context["run"]
    factor = context["factor_text"]
    supply = context["supply"]
    limit_pct = context["limit_pct"]
    rows = []
    band_rows = []
    for rail in RAILS:
        worst = context["worst"][rail]
        rows.append([rail, f"{worst['drop']:.2f}", f"{100 * worst['drop'] / 1000 / supply:.2f}",
                     f"{worst['drop'] * context['factor']:.2f}",
                     f"{100 * worst['drop'] * context['factor'] / 1000 / supply:.2f}",
                     f"{worst['x']:.2f}", f"{worst['y']:.2f}", f"``{worst['instance']}`` ({worst['cell']})"])
        for place, key in (("east band", "band"), ("rest of the die", "rest")):
            figure = context[key][rail]
            band_rows.append([rail, place, f"{figure['drop']:.2f}", f"{figure['drop'] * context['factor']:.2f}",
                              f"{100 * figure['drop'] * context['factor'] / 1000 / supply:.2f}",
                              f"{figure['x']:.2f}", f"{figure['y']:.2f}"])
    higher = [rail for rail in RAILS if context["band"][rail]["drop"] > context["rest"][rail]["drop"]]
    if higher:
        verdict = (f"On {' and '.join(higher)} the worst drop of the die lies in the east band, so the missing "
                   f"bump sets the margin there.")
    else:
        verdict = ("On both rails the worst drop in the east band stays below the worst of the rest of the die, so "
                   "the margin is set elsewhere, at the worst cells above.")
    band = context["band_box"]
    monitor = context["monitor"]
    lines = [
        f".. Generated by scripts/ir_map.py (make ir-map RUN_LABEL={run}). Edit the script, not this page.",
        "",
        "Static IR drop map",
        "==================",
        "",
        f"The grid is fed from the bump array at {context['pitch']:.0f} um pitch, "
        f"{context['bump_count']['VDD']} VDD and {context['bump_count']['VSS']} VSS bumps, through the M9 straps "
        "under each bump column and the M8 straps along the rows. The monitor's bump in the south-east keep-out "
        "is not a source.",
        "",
        f"The figures below come from the static IR analysis of sign-off run {run} on its final layout. Its power "
        f"check ran at the {context['corner']} corner (the libraries named in its log), and the IR analysis held the "
        f"VDD bumps at {supply:.3f} V over VSS with "
        f"{1000 * context['power']:.1f} mW of peak-workload power in the grid. Static drop is linear in current, "
        f"so the drop at {factor} times peak power is the analysed drop times {factor}, and both are given. "
        f"The specification's limit is {limit_pct * context['factor']:.1f}% of the supply per rail at "
        f"{factor} times peak ({limit_pct * context['factor'] * supply * 10:.2f} mV), which is "
        f"{limit_pct:.1f}% ({limit_pct * supply * 10:.2f} mV) at peak. For VSS the drop is the rise of the rail "
        "above ground.",
        "",
        f"This page and the pictures ir_vdd.png and ir_vss.png are generated by ``make ir-map`` "
        f"(scripts/ir_map.py) from run {run}. The script reads each rail's node voltages and IR log, the power "
        "check's log for its corner, the final DEF for the die, straps, keep-out and cell names, and "
        "flow/power_sources.toml for the bumps. It does not read the current files, so electromigration is not "
        "covered here.",
        "",
        "Worst drop per rail",
        "-------------------",
        "",
        "Percentages are of the supply. The place is the node of the worst cell on the rail.",
        "",
        rst_table(["rail", "peak (mV)", "peak (%)", f"{factor} x (mV)", f"{factor} x (%)", "x (um)", "y (um)",
                   "worst cell"], rows),
        "",
        "East band at the monitor's bump",
        "-------------------------------",
        "",
        f"The east band is the bump column along the east edge around the monitor's bump at "
        f"({monitor[0]:.2f}, {monitor[1]:.2f}) um: from x = {band[0]:.2f} um, half a pitch west of that column, "
        f"to the east edge, and from y = {band[1]:.2f} um to {band[3]:.2f} um, one pitch either side of the bump "
        "within the die. The keep-out inside it holds no cells. The rest of the die is every node outside the band.",
        "",
        rst_table(["rail", "region", "peak (mV)", f"{factor} x (mV)", f"{factor} x (%)", "x (um)", "y (um)"],
                  band_rows),
        "",
        verdict,
        "",
        "Maps",
        "----",
        "",
        f"The colour runs from no drop (dark blue) to the limit at {factor} times peak (red), and magenta would "
        "mark a drop above it. Grey areas hold no cell pins (macros and their halos), and the dark grey square is "
        "the keep-out. White squares are the pads of the rail's own bumps, grey squares those of the other rail, "
        "and the cross marks the monitor's bump. The shaded lines are the rail's M9 straps (vertical) and M8 "
        "straps (horizontal), the dashed box is the east band, and the ring marks the worst cell.",
        "",
    ]
    for rail in RAILS:
        lines += [f".. figure:: ir_{rail.lower()}.png", "",
                  f"   {rail} drop at {factor} times peak power, run {run}.", ""]
    wrapped = [line if line.startswith(("=", ".. ", "   ")) or len(line) <= 110 else textwrap.fill(line, 110)
               for line in lines]
    with open(path, "w", encoding="utf-8") as text:
        text.write("\n".join(wrapped))


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--load-factor", type=float, required=True)
    parser.add_argument("--bump-pad", type=float, required=True)
    parser.add_argument("--strap-layers", nargs="+", required=True)
    parser.add_argument("--physical-cells", nargs="*", default=[])
    parser.add_argument("--output-dir", required=True)
    arguments = parser.parse_args()

    results = {}
    logs = {}
    for rail in RAILS:
        results[rail] = read_voltages(os.path.join(arguments.ir_dir, f"{rail}.voltage.csv"), rail)
        logs[rail] = read_ir_log(os.path.join(arguments.ir_dir, f"{rail}.log"), rail)
    supply = logs["VDD"]["supply"] - logs["VSS"]["supply"]
    if supply <= 0:
        raise InputError(f"VDD.log and VSS.log: no positive supply ({logs['VDD']['supply']} V over "
                         f"{logs['VSS']['supply']} V)")
    corner = read_power_corner(arguments.power_dir)

    with open(arguments.limits, "rb") as text:
        try:
            limit_pct = float(tomllib.load(text)["limits"]["ir_drop_pct"])
        except (tomllib.TOMLDecodeError, KeyError, ValueError):
            raise InputError(f"{os.path.basename(arguments.limits)}: no [limits] ir_drop_pct") from None
    bumps = read_bumps(arguments.sources, arguments.bump_pad)
    layout = read_def(arguments.def_file, arguments.strap_layers)

    masters = layout["masters"]
    for rail in RAILS:
        named = set(results[rail]["instance"])
        unknown = [name for name in named if name not in masters]
        if unknown:
            raise InputError(f"{rail}.voltage.csv: {len(unknown)} instances are not in the DEF, e.g. {unknown[0]}")
        missing = [name for name in masters if name not in named]
        if missing:
            raise InputError(f"{rail}.voltage.csv: no node for {len(missing)} of {len(masters)} instances of the "
                             f"DEF, e.g. {missing[0]}")

    pitch = bumps["pitch"]
    monitor_x, monitor_y = bumps["monitor"]
    die = layout["die"]
    band_box = (monitor_x - pitch / 2, max(die[1], monitor_y - pitch), die[2], min(die[3], monitor_y + pitch))
    physical = set(arguments.physical_cells)
    factor = arguments.load_factor
    factor_text = f"{factor:g}"
    context = {"run": arguments.run, "factor": factor, "factor_text": factor_text, "supply": supply,
               "corner": corner, "power": logs["VDD"]["power"], "limit_pct": limit_pct, "pitch": pitch,
               "monitor": bumps["monitor"], "band_box": band_box, "worst": {}, "band": {}, "rest": {},
               "bump_count": {rail: sum(1 for bump in bumps["bumps"] if bump[0] == rail) for rail in RAILS}}
    limit_mv = limit_pct * factor * supply * 10
    pictures = {}
    for rail in RAILS:
        data = results[rail]
        if rail == "VDD":
            drop = (logs["VDD"]["supply"] - data["volt"]) * 1000
        else:
            drop = (data["volt"] - logs["VSS"]["supply"]) * 1000
        inside = ((data["x"] >= band_box[0]) & (data["x"] <= band_box[2]) &
                  (data["y"] >= band_box[1]) & (data["y"] <= band_box[3]))
        everywhere = np.ones(drop.shape, dtype=bool)
        context["worst"][rail] = worst_node(data, drop, everywhere, masters, physical)
        context["band"][rail] = worst_node(data, drop, inside, masters, physical)
        context["rest"][rail] = worst_node(data, drop, ~inside, masters, physical)
        if context["band"][rail] is None or context["rest"][rail] is None:
            raise InputError(f"{rail}.voltage.csv: no nodes in the east band or none outside it")
        picture = draw_map(rail, f"{rail} x{factor_text}", data, drop * factor, limit_mv, layout, bumps, band_box,
                           context["worst"][rail], arguments.bump_pad)
        pictures[rail] = png_bytes(picture, {
            "Title": f"{rail} static IR drop at {factor_text} times peak power",
            "Source": f"sign-off run {arguments.run}",
            "Software": "scripts/ir_map.py (make ir-map)"})

    # Every input is read before anything is written, so a failed run leaves the old page and pictures whole.
    os.makedirs(arguments.output_dir, exist_ok=True)
    for rail in RAILS:
        path = os.path.join(arguments.output_dir, f"ir_{rail.lower()}.png")
        with open(path + ".part", "wb") as picture:
            picture.write(pictures[rail])
        os.replace(path + ".part", path)
    page = os.path.join(arguments.output_dir, "ir_map.rst")
    write_rst(page + ".part", context)
    os.replace(page + ".part", page)
    for rail in RAILS:
        worst = context["worst"][rail]
        print(f"{rail}: worst {worst['drop']:.2f} mV at peak, {worst['drop'] * factor:.2f} mV at {factor_text} x "
              f"(limit {limit_mv:.2f} mV), {worst['instance']} at {worst['x']:.2f} {worst['y']:.2f}; east band "
              f"{context['band'][rail]['drop']:.2f} mV, rest {context['rest'][rail]['drop']:.2f} mV")
    print(f"wrote {', '.join(f'ir_{rail.lower()}.png' for rail in RAILS)} and ir_map.rst in {arguments.output_dir}")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        sys.exit(f"ir_map: {error}")
