#!/usr/bin/env python3
# =============================================================================
# ir_map.py  Combined IR maps and worst instances of the top
# =============================================================================

import argparse
import math
import os
import subprocess
import sys
import tomllib

import numpy as np

HEADER = "Instance,Master,Level,Kind,X min,Y min,X max,Y max,Top mV,Bank mV,Combined pct"
LEVELS = ("top", "bank")
KINDS = ("cell", "macro", "partition", "clock buffer", "clock inverter", "clock gate")
SETTINGS = {"supply_v": 1, "scale": 1, "limit_pct": 4, "share_pct": 8, "die_um": 4}


class InputError(Exception):
    pass


def fail(detail):
    print(f"{'FAIL':<9} {'input':<24} {detail}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a number")
    return value


# -----------------------------------------------------------------------------
# Tables of scripts/ir_combined.tcl
# -----------------------------------------------------------------------------

def read_settings(lines, path):
    settings = {}
    for line_number, line in enumerate(lines, 1):
        if not line.startswith("#"):
            return settings, line_number
        words = line[1:].split()
        if not words or words[0] not in SETTINGS or len(words) - 1 != SETTINGS[words[0]]:
            raise InputError(f"{path} line {line_number} is not a setting: '{line}'")
        settings[words[0]] = words[1:]
    return settings, len(lines) + 1


def read_table(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise InputError(f"{path} can't be read ({error.strerror})")
    settings, first = read_settings(lines, path)
    missing = [key for key in SETTINGS if key not in settings]
    if missing:
        raise InputError(f"{path} has no setting {', '.join(missing)}")
    if first > len(lines) or lines[first - 1] != HEADER:
        found = lines[first - 1] if first <= len(lines) else ""
        raise InputError(f"{path} has the header '{found}', expected '{HEADER}'")

    where = f"{path} settings"
    limits = dict(zip(settings["limit_pct"][0::2], settings["limit_pct"][1::2]))
    shares = dict(zip(settings["share_pct"][0::2], settings["share_pct"][1::2]))
    if sorted(limits) != ["clock", "rail"] or \
       sorted(shares) != ["bank_clock", "bank_rail", "top_clock", "top_rail"]:
        raise InputError(f"{where}: limits {sorted(limits)} and shares {sorted(shares)} are not the expected sets")
    table = {
        "supply": number(settings["supply_v"][0], where),
        "scale": number(settings["scale"][0], where),
        "limit": {key: number(value, where) for key, value in limits.items()},
        "share": {key: number(value, where) for key, value in shares.items()},
        "die": [number(value, where) for value in settings["die_um"]],
    }
    if table["supply"] <= 0 or table["die"][2] <= table["die"][0] or table["die"][3] <= table["die"][1]:
        raise InputError(f"{where}: supply {table['supply']} V or die {table['die']} is not usable")

    names, levels, kinds, values = [], [], [], []
    for index in range(first, len(lines)):
        line = lines[index]
        where = f"{path} line {index + 1}"
        fields = line.split(",")
        if len(fields) != 11:
            raise InputError(f"{where} has {len(fields)} fields, expected 11: '{line}'")
        name, master, level, kind = fields[:4]
        if not name or not master or level not in LEVELS or kind not in KINDS:
            raise InputError(f"{where} is not an instance row: '{line}'")
        row = [number(text, where) for text in fields[4:]]
        if row[2] < row[0] or row[3] < row[1] or min(row[4:]) < 0:
            raise InputError(f"{where} has an inverted box or a negative drop: '{line}'")
        names.append(name)
        levels.append(level)
        kinds.append(kind)
        values.append(row)
    if not names:
        raise InputError(f"{path} holds no instance")
    if "partition" not in kinds:
        raise InputError(f"{path} holds no partition copy")

    table["name"] = np.array(names)
    table["level"] = np.array(levels)
    table["kind"] = np.array(kinds)
    values = np.array(values)
    for column, key in enumerate(("x0", "y0", "x1", "y1", "top_mv", "bank_mv", "combined")):
        table[key] = values[:, column]
    return table


def read_bumps(path):
    try:
        with open(path, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path} has no [power] sources ({error})")

    # Feed points closer than 8 um are under one pad, since bumps of one net
    # stand at least 50 um apart
    bumps = {}
    for net, points in sources.items():
        if any(not isinstance(point, list) or len(point) != 3 for point in points):
            raise InputError(f"{path}: a {net} source is not [layer, x, y]")
        where = f"{path} {net}"
        xy = np.array([[number(value, where) for value in point[1:]] for point in points]).reshape(-1, 2)
        group = np.arange(len(xy))
        near = np.hypot(*(xy[:, None, :] - xy[None, :, :]).transpose(2, 0, 1)) < 8.0
        while True:
            joined = np.min(np.where(near, group[None, :], len(xy)), axis=1)
            if np.array_equal(joined, group):
                break
            group = joined
        bumps[net] = [tuple((xy[group == label].min(axis=0) + xy[group == label].max(axis=0)) / 2)
                      for label in np.unique(group)]
    return bumps


# -----------------------------------------------------------------------------
# Worst instances
# -----------------------------------------------------------------------------

CELL_GROUPS = (
    ("all cells", ("cell", "macro", "clock buffer", "clock inverter", "clock gate"), "rail"),
    ("partition pins", ("partition",), "rail"),
    ("clock buffers", ("clock buffer",), "clock"),
    ("clock inverters", ("clock inverter",), "clock"),
    ("clock gates", ("clock gate",), "clock"),
)


def worst_rows(net, table):
    rows = []
    for group, kinds, limit in CELL_GROUPS:
        chosen = np.isin(table["kind"], kinds)
        for level in ("bank", "top", "combined"):
            if level == "bank":
                mask = chosen & (table["level"] == "bank")
                values = table["bank_mv"] / table["supply"] / 10.0
                bound, load = table["share"][f"bank_{limit}"], "virus"
            elif level == "top":
                mask = chosen & (table["level"] == "top")
                values = table["top_mv"] / table["supply"] / 10.0
                bound, load = table["share"][f"top_{limit}"], "virus"
            else:
                mask = chosen
                values = table["combined"]
                bound, load = table["limit"][limit], f"{table['scale']:g} x virus"
            if group == "partition pins" and level != "top":
                continue
            if not mask.any():
                rows.append([net, group, level, "none", load, "", "", f"{bound:.1f}", ""])
                continue
            index = np.flatnonzero(mask)[np.argmax(values[mask])]
            # A bank cell has the same drop in every copy, so it is named in the bank
            name = table["name"][index]
            if level == "bank":
                name = name.split("/", 1)[1]
            millivolts = values[index] * table["supply"] * 10.0
            if level == "combined":
                millivolts = table["scale"] * (table["top_mv"][index] + table["bank_mv"][index])
            rows.append([net, group, level, name, load, f"{millivolts:.2f}", f"{values[index]:.2f}",
                         f"{bound:.1f}", "yes" if values[index] <= bound else "no"])
    return rows


def write_worst(path, rows):
    titles = ["Rail", "Cells", "Level", "Worst instance", "Load", "Drop (mV)", "Drop (%)", "Bound (%)", "Met"]
    widths = [max(len(str(row[column])) for row in rows + [titles]) for column in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Maps
# -----------------------------------------------------------------------------

# Colour ramp from low to high drop
RAMP = np.array([
    (0.00, 24, 36, 110),
    (0.20, 30, 100, 200),
    (0.40, 40, 180, 190),
    (0.55, 70, 200, 90),
    (0.70, 235, 215, 40),
    (0.85, 245, 120, 30),
    (1.00, 190, 20, 20),
])
EMPTY = (70, 70, 70)


def colours(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    return np.stack([np.interp(fraction, RAMP[:, 0], RAMP[:, channel]) for channel in (1, 2, 3)], axis=-1)


def raster(table, width):
    x_min, y_min, x_max, y_max = table["die"]
    per_micron = width / (x_max - x_min)
    height = int(round((y_max - y_min) * per_micron))
    grid = np.full((height, width), -np.inf)

    cells = table["kind"] != "partition"
    left = np.floor((table["x0"][cells] - x_min) * per_micron).astype(int)
    right = np.ceil((table["x1"][cells] - x_min) * per_micron).astype(int) - 1
    top = np.floor((y_max - table["y1"][cells]) * per_micron).astype(int)
    bottom = np.ceil((y_max - table["y0"][cells]) * per_micron).astype(int) - 1
    right = np.clip(np.maximum(right, left), 0, width - 1)
    bottom = np.clip(np.maximum(bottom, top), 0, height - 1)
    left = np.clip(left, 0, width - 1)
    top = np.clip(top, 0, height - 1)
    drops = table["combined"][cells]

    # Standard cells cover a few pixels and go in vectorised, macros one by one
    small = ((right - left) < 4) & ((bottom - top) < 4)
    for row in range(4):
        for column in range(4):
            mask = small & (row <= bottom - top) & (column <= right - left)
            np.maximum.at(grid, (top[mask] + row, left[mask] + column), drops[mask])
    for index in np.flatnonzero(~small):
        area = grid[top[index]:bottom[index] + 1, left[index]:right[index] + 1]
        np.maximum(area, drops[index], out=area)

    # Single empty pixels between cells take the highest neighbour
    padded = np.pad(grid, 1, constant_values=-np.inf)
    neighbours = np.max([padded[1 + row:1 + row + height, 1 + column:1 + column + width]
                         for row in (-1, 0, 1) for column in (-1, 0, 1)], axis=0)
    holes = np.isinf(grid) & np.isfinite(neighbours)
    grid[holes] = neighbours[holes]
    return grid, per_micron


def draw_map(path, design, net, table, bumps, scale_top, width):
    grid, per_micron = raster(table, width)
    height = grid.shape[0]
    legend = 108
    image = np.zeros((height + legend, width, 3))
    image[:] = 255
    image[:height] = np.where(np.isfinite(grid)[..., None], colours(grid / scale_top), EMPTY)

    bar_left, bar_right, bar_top = 40, width - 40, height + 26
    ramp = colours(np.linspace(0.0, 1.0, bar_right - bar_left))
    image[bar_top:bar_top + 14, bar_left:bar_right] = ramp[None, :, :]

    x_min, y_min, x_max, y_max = table["die"]

    def pixel(x, y):
        return (x - x_min) * per_micron, (y_max - y) * per_micron

    draw = []

    # Partitions and the spine's SRAMs
    for index in np.flatnonzero(table["kind"] == "partition"):
        left, top = pixel(table["x0"][index], table["y1"][index])
        right, bottom = pixel(table["x1"][index], table["y0"][index])
        draw += ["-fill", "none", "-stroke", "white", "-strokewidth", "1.5",
                 "-draw", f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}",
                 "-fill", "white", "-stroke", "none", "-pointsize", "11",
                 "-draw", f"text {left + 4:.1f},{top + 14:.1f} '{table['name'][index]}'"]
    for index in np.flatnonzero((table["kind"] == "macro") & (table["level"] == "top")):
        left, top = pixel(table["x0"][index], table["y1"][index])
        right, bottom = pixel(table["x1"][index], table["y0"][index])
        draw += ["-fill", "none", "-stroke", "black", "-strokewidth", "1.5",
                 "-draw", f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}"]

    # Bumps of this rail and of the other
    for other, points in bumps.items():
        for x, y in points:
            column, row = pixel(x, y)
            if other == net:
                draw += ["-fill", "white", "-stroke", "black", "-strokewidth", "1",
                         "-draw", f"circle {column:.1f},{row:.1f} {column + 4:.1f},{row:.1f}"]
            else:
                draw += ["-fill", "black", "-stroke", "none",
                         "-draw", f"circle {column:.1f},{row:.1f} {column + 2:.1f},{row:.1f}"]

    # Worst clock cell of each level, by its combined drop
    clocks = np.char.startswith(table["kind"].astype(str), "clock")
    for level, label in (("bank", "bank clock"), ("top", "spine clock")):
        mask = clocks & (table["level"] == level)
        if not mask.any():
            continue
        index = np.flatnonzero(mask)[np.argmax(table["combined"][mask])]
        column, row = pixel((table["x0"][index] + table["x1"][index]) / 2,
                            (table["y0"][index] + table["y1"][index]) / 2)
        text = f"{label} {table['combined'][index]:.2f}%"
        offset = 10 if column < width * 0.6 else -10 - 7 * len(text)
        draw += ["-fill", "none", "-stroke", "magenta", "-strokewidth", "2",
                 "-draw", f"circle {column:.1f},{row:.1f} {column + 7:.1f},{row:.1f}",
                 "-fill", "magenta", "-stroke", "none", "-pointsize", "12", "-undercolor", "#000000a0",
                 "-draw", f"text {column + offset:.1f},{row + 4:.1f} '{text}'",
                 "-undercolor", "none"]

    # Legend
    supply = table["supply"]
    step = 0.5 if scale_top <= 4 else 1.0 if scale_top <= 10 else 2.0
    draw += ["-fill", "black", "-stroke", "none", "-pointsize", "12",
             "-draw", f"text {bar_left},{height + 18} '{design} {net}, static drop at {table['scale']:g} times "
                      f"the virus power, % of {supply:g} V'"]
    for tick in np.arange(0.0, scale_top + 1e-9, step):
        column = bar_left + (bar_right - bar_left) * tick / scale_top
        draw += ["-stroke", "black", "-strokewidth", "1",
                 "-draw", f"line {column:.1f},{bar_top + 14} {column:.1f},{bar_top + 18}",
                 "-stroke", "none", "-draw", f"text {column - 8:.1f},{bar_top + 31} '{tick:g}'"]
    for kind in ("clock", "rail"):
        bound = table["limit"][kind]
        column = bar_left + (bar_right - bar_left) * bound / scale_top
        draw += ["-stroke", "black", "-strokewidth", "2",
                 "-draw", f"line {column:.1f},{bar_top - 3} {column:.1f},{bar_top + 16}"]
    others = ", ".join(sorted(other for other in bumps if other != net))
    draw += ["-stroke", "none", "-pointsize", "10",
             "-draw", f"text {bar_left},{bar_top + 50} 'Circles: {net} bumps. Dots: {others} bumps. "
                      f"White boxes: partitions. Black boxes: spine SRAMs.'",
             "-draw", f"text {bar_left},{bar_top + 64} 'Magenta: worst clock cell of each level. "
                      f"Bars on the scale: limits of {table['limit']['clock']:g}% (clock cells) "
                      f"and {table['limit']['rail']:g}% (rails).'"]

    pixels = np.rint(image).astype(np.uint8)
    header = f"P6\n{width} {height + legend}\n255\n".encode()
    command = ["convert", "ppm:-", "-font", "DejaVu-Sans", *draw, "-dither", "None", "-colors", "64",
               "-strip", "-define", "png:exclude-chunks=date,time", f"png8:{path}"]
    try:
        result = subprocess.run(command, input=header + pixels.tobytes(), capture_output=True)
    except OSError as error:
        raise InputError(f"ImageMagick's convert can't run ({error.strerror})")
    if result.returncode != 0:
        raise InputError(f"convert stopped on {path}: {result.stderr.decode().strip()}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", metavar="NET.csv")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--images", required=True)
    parser.add_argument("--worst", required=True)
    parser.add_argument("--design", default="dnlc_top")
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    try:
        tables = {}
        for path in args.tables:
            tables[os.path.basename(path).removesuffix(".csv")] = read_table(path)
        first = next(iter(tables.values()))
        for net, table in tables.items():
            for key in ("supply", "scale", "limit", "share", "die"):
                if table[key] != first[key]:
                    raise InputError(f"the tables differ in {key}: {net} has {table[key]}, expected {first[key]}")
        bumps = read_bumps(args.bumps)
        for net in tables:
            if not bumps.get(net):
                raise InputError(f"{args.bumps} has no bump of {net}")
            x_min, y_min, x_max, y_max = first["die"]
            outside = [(x, y) for x, y in bumps[net] if not (x_min <= x <= x_max and y_min <= y <= y_max)]
            if outside:
                raise InputError(f"{args.bumps} has {len(outside)} {net} bumps outside the die, first at {outside[0]}")

        # One colour scale for both rails, up to the worst drop or the rail limit
        worst = max(float(table["combined"].max()) for table in tables.values())
        scale_top = math.ceil(max(worst, first["limit"]["rail"]) * 2.0) / 2.0

        rows = []
        os.makedirs(args.images, exist_ok=True)
        for net in sorted(tables):
            rows += worst_rows(net, tables[net])
            image = os.path.join(args.images, f"{args.design}_ir_{net.lower()}.png")
            draw_map(image, args.design, net, tables[net], bumps, scale_top, args.width)
            print(f"{'INFO':<9} {'map:' + net:<24} {image}, scale 0 to {scale_top:g}%")
        os.makedirs(os.path.dirname(os.path.abspath(args.worst)), exist_ok=True)
        write_worst(args.worst, rows)
        print(f"{'INFO':<9} {'worst':<24} {args.worst}")
    except InputError as error:
        fail(str(error))
    return 0


if __name__ == "__main__":
    sys.exit(main())
