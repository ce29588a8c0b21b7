#!/usr/bin/env python3

import argparse
import json
import math
import re
import struct
import sys
import xml.etree.ElementTree as ET
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

WINDOW_UM = 10.0

# V1 to V8 in the ASAP7 layer map. They belong to the routing alone, so their spread marks the clip region,
# while the cells' own layers reach further because whole cells are kept.
ROUTING_VIAS = {21, 25, 35, 45, 55, 65, 75, 85}

# The clip keeps routed shapes up to about 0.55 um outside its window, so a via may lie this far out.
REACH_UM = 0.7


class Failure(Exception):
    pass


def read_die(def_path):
    try:
        text = Path(def_path).read_text()
    except OSError as error:
        raise Failure(f"{def_path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        raise Failure(f"{def_path}: no UNITS or DIEAREA statement")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_macros(def_path, lef_paths):
    """Placed boxes of the DEF's components whose master is a LEF macro of CLASS BLOCK."""
    sizes = {}
    for lef in lef_paths:
        try:
            text = Path(lef).read_text()
        except OSError as error:
            raise Failure(f"{lef}: {error.strerror}")
        for macro, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
                if not size:
                    raise Failure(f"{lef}: block {macro} has no SIZE")
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise Failure(f"{' '.join(lef_paths)}: no macro of CLASS BLOCK")
    text = Path(def_path).read_text()
    scale = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise Failure(f"{def_path}: no COMPONENTS section")
    boxes = []
    for master, x, y, orient in re.findall(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                           components.group(1)):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height))
    if not boxes:
        raise Failure(f"{def_path}: no placed component of the LEF's blocks ({', '.join(sorted(sizes))})")
    return boxes


# Cells that carry no logic: fill, decap and well taps of the kit's standard-cell library.
NO_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def block_masters(lef_paths):
    names = set()
    for lef in lef_paths:
        try:
            text = Path(lef).read_text()
        except OSError as error:
            raise Failure(f"{lef}: {error.strerror}")
        for macro, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                names.add(macro)
    if not names:
        raise Failure(f"{' '.join(lef_paths)}: no macro of CLASS BLOCK")
    return names


def read_cells(def_path, blocks):
    """Origins of the DEF's placed logic cells: every component but blocks, fill, decap and taps."""
    try:
        text = Path(def_path).read_text()
    except OSError as error:
        raise Failure(f"{def_path}: {error.strerror}")
    scale = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{def_path}: no COMPONENTS section")
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        raise Failure(f"{def_path}: COMPONENTS declares {section.group(1)} components and holds {len(statements)}")
    origins = []
    for statement in statements:
        head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not head or not place:
            raise Failure(f"{def_path}: component without a placement: {statement[:80]}")
        master = head.group(2)
        if master in blocks or NO_LOGIC.match(master):
            continue
        origins.append((int(place.group(1)) / scale, int(place.group(2)) / scale))
    if not origins:
        raise Failure(f"{def_path}: no placed logic cell")
    return origins


def cells_by_window(origins, die, grid):
    """Logic cells whose origin lies in each window; neighbouring windows overlap, so a cell may count twice."""
    columns, rows, pitch_x, pitch_y = grid
    counts = {}
    for x, y in origins:
        column = int((x - die[0]) / pitch_x)
        row = int((y - die[1]) / pitch_y)
        for near_column in range(max(0, column - 1), min(columns, column + 2)):
            for near_row in range(max(0, row - 1), min(rows, row + 2)):
                box = window_box((near_column, near_row), die, grid)
                if box[0] <= x < box[2] and box[1] <= y < box[3]:
                    counts[(near_column, near_row)] = counts.get((near_column, near_row), 0) + 1
    return counts


def draws_for_all(missing, rate, chance):
    """Further draws after which each of `missing` windows, each drawn at `rate` a draw, is reached with `chance`."""
    return math.ceil(math.log(1 - chance ** (1 / missing)) / math.log(1 - rate))


def window_box(window, die, grid):
    _, _, pitch_x, pitch_y = grid
    centre_x = die[0] + (window[0] + 0.5) * pitch_x
    centre_y = die[1] + (window[1] + 0.5) * pitch_y
    half = WINDOW_UM / 2
    return centre_x - half, centre_y - half, centre_x + half, centre_y + half


def macro_cover(box, macros):
    """Fraction of the box's area under macros (the macros do not overlap)."""
    area = 0.0
    for low_x, low_y, high_x, high_y in macros:
        width = min(box[2], high_x) - max(box[0], low_x)
        height = min(box[3], high_y) - max(box[1], low_y)
        if width > 0 and height > 0:
            area += width * height
    return area / ((box[2] - box[0]) * (box[3] - box[1]))


def gds_real(raw):
    sign = -1 if raw[0] & 0x80 else 1
    exponent = (raw[0] & 0x7F) - 64
    mantissa = int.from_bytes(raw[1:8], "big") / (1 << 56)
    return sign * mantissa * 16.0 ** exponent


def via_extent(path):
    try:
        data = Path(path).read_bytes()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    header = struct.Struct(">HH").unpack_from
    position = 0
    layer = -1
    meters = None
    count = 0
    low_x = low_y = math.inf
    high_x = high_y = -math.inf
    ended = False
    while position + 4 <= len(data):
        length, tag = header(data, position)
        if length < 4 or position + length > len(data):
            raise Failure(f"{path}: broken GDS record at byte {position}")
        if tag == 0x0305:
            meters = gds_real(data[position + 12:position + 20])
        elif tag == 0x0D02:
            layer = struct.unpack_from(">h", data, position + 4)[0]
        elif tag == 0x1003 and layer in ROUTING_VIAS:
            xy = struct.unpack_from(f">{(length - 4) // 4}i", data, position + 4)
            low_x = min(low_x, min(xy[0::2]))
            high_x = max(high_x, max(xy[0::2]))
            low_y = min(low_y, min(xy[1::2]))
            high_y = max(high_y, max(xy[1::2]))
            count += 1
        elif tag == 0x1100:
            layer = -1
        elif tag == 0x0400:
            ended = True
            break
        position += length
    if not ended or meters is None:
        raise Failure(f"{path}: not a complete GDS file")
    if count == 0:
        raise Failure(f"{path}: no routing via, so the window cannot be placed")
    um = meters * 1e6
    return low_x * um, low_y * um, high_x * um, high_y * um


def lattice(die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = math.ceil(width / WINDOW_UM - 1e-9)
    rows = math.ceil(height / WINDOW_UM - 1e-9)
    return columns, rows, width / columns, height / rows


def slot(low, high, origin, pitch):
    first = math.ceil((high - REACH_UM - WINDOW_UM / 2 - origin) / pitch - 0.5 - 1e-9)
    last = math.floor((low + REACH_UM + WINDOW_UM / 2 - origin) / pitch - 0.5 + 1e-9)
    return list(range(first, last + 1))


def place(gds, die, grid):
    columns, rows, pitch_x, pitch_y = grid
    low_x, low_y, high_x, high_y = via_extent(gds)
    column = slot(low_x, high_x, die[0], pitch_x)
    row = slot(low_y, high_y, die[1], pitch_y)
    if len(column) != 1 or len(row) != 1:
        raise Failure(f"{gds}: vias span ({low_x:.3f}, {low_y:.3f}) to ({high_x:.3f}, {high_y:.3f}), "
                      f"which fits columns {column} and rows {row} of the lattice, not exactly one window")
    if not (0 <= column[0] < columns and 0 <= row[0] < rows):
        raise Failure(f"{gds}: window at column {column[0]}, row {row[0]} lies off the die "
                      f"({columns} columns, {rows} rows)")
    return column[0], row[0]


def check_companions(gds):
    command = gds.with_suffix(".log.cmd")
    markers = gds.with_suffix(".lyrdb")
    try:
        text = command.read_text()
    except OSError as error:
        raise Failure(f"{command}: {error.strerror}")
    if f"/{gds.name} " not in text + " ":
        raise Failure(f"{command}: does not run the deck on {gds.name}")
    try:
        ET.parse(markers)
    except (OSError, ET.ParseError) as error:
        raise Failure(f"{markers}: unreadable ({error})")


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
        drc = report["checks"]["drc"]
        judged = drc["figures"]["drc_violations"]["value"]
        stock = drc["figures"]["drc_stock_markers"]["value"]
        status = drc["status"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no drc result ({error!r})")
    return f"{status.upper()} drc: {judged} markers judged, {stock} stock markers not judged"


def window_files(folder):
    numbered = {}
    if (folder / "drc").is_dir():
        for path in (folder / "drc").iterdir():
            match = re.fullmatch(r"window(\d+)\.gds", path.name)
            if match:
                numbered[int(match.group(1))] = path
    return [numbered[index] for index in sorted(numbered)]


def read_draw(folder, die, grid, pool):
    folder = Path(folder)
    files = window_files(folder)
    if not files:
        raise Failure(f"{folder}: no window files in drc/")
    verdict = read_report(folder)
    for gds in files:
        check_companions(gds)
    places = list(pool.map(place, files, [die] * len(files), [grid] * len(files)))
    seen = {}
    for gds, window in zip(files, places):
        if window in seen:
            raise Failure(f"{folder}: {seen[window]} and {gds.name} both sit on column {window[0]}, row {window[1]}")
        seen[window] = gds.name
    return verdict, seen


def name(window):
    return f"c{window[0]:02d}r{window[1]:02d}"


def read_names(path, grid):
    """Window names, such as c06r07, one or more a line; # starts a comment."""
    columns, rows, _, _ = grid
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    windows = set()
    for number, line in enumerate(text.splitlines(), 1):
        for word in line.split("#", 1)[0].split():
            match = re.fullmatch(r"c(\d{2})r(\d{2})", word)
            if not match:
                raise Failure(f"{path}:{number}: '{word}' is not a window name such as c06r07")
            window = (int(match.group(1)), int(match.group(2)))
            if not (window[0] < columns and window[1] < rows):
                raise Failure(f"{path}:{number}: {word} lies off the die ({columns} columns, {rows} rows)")
            windows.add(window)
    if not windows:
        raise Failure(f"{path}: no window name")
    return windows


def cut_windows(folder, expect, die, grid, pool):
    """Windows whose files the deck of a draw has written, which may still run: no verdict is read."""
    folder = Path(folder)
    files = window_files(folder)
    if len(files) != expect:
        raise Failure(f"{folder}: {len(files)} window files in drc/, not the {expect} of a draw")
    places = list(pool.map(place, files, [die] * len(files), [grid] * len(files)))
    if len(set(places)) != len(places):
        raise Failure(f"{folder}: two window files sit on one window")
    return set(places)


def wrapped(windows, indent="    ", per_line=12):
    names = [name(window) for window in sorted(windows)]
    return "\n".join(indent + " ".join(names[start:start + per_line]) for start in range(0, len(names), per_line))


def main():
    parser = argparse.ArgumentParser(description="Die windows that sampled DRC draws covered, and their union")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die area")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--list", action="store_true", help="print each draw's windows too")
    parser.add_argument("--map", action="store_true", help="print the lattice, top row first: o reached, - not")
    parser.add_argument("--counts", action="store_true",
                        help="print the lattice with the number of draws that reached each window (+ for ten or more)")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file of the macros (repeat for several): sort the windows, and those never reached, "
                             "by their cover")
    parser.add_argument("--cells", action="store_true",
                        help="sort the windows by the logic cells placed in them (needs --lef), and project further "
                             "draws for the windows that hold none")
    parser.add_argument("--cut", type=int, metavar="N",
                        help="only say which windows each draw's deck has cut, N of them, while it may still run; "
                             "prints no verdict and no union")
    parser.add_argument("--among", metavar="FILE",
                        help="with --cut: window names; print which of them each draw cut")
    parser.add_argument("--earlier-unreached", metavar="FILE",
                        help="window names that earlier draws, whose folders are not read, left unreached; the union "
                             "starts from every other window")
    parser.add_argument("--earlier-draws", type=int, metavar="N", help="with --earlier-unreached: how many draws those were")
    parser.add_argument("draws", nargs="+", help="sign-off output folders of --only drc runs")
    args = parser.parse_args()
    if args.among and args.cut is None:
        parser.error("--among needs --cut")
    if (args.earlier_unreached is None) != (args.earlier_draws is None):
        parser.error("--earlier-unreached and --earlier-draws go together")
    if args.earlier_unreached and (args.counts or args.cells or args.cut is not None):
        parser.error("--earlier-unreached takes no --counts, --cells or --cut, which count only the folders read")
    if args.cut is not None:
        cut_main(args)
        return

    try:
        die = read_die(args.def_file)
        grid = lattice(die)
        columns, rows, pitch_x, pitch_y = grid
        print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um: {columns} columns x {rows} rows "
              f"= {columns * rows} windows of {WINDOW_UM:g} um at a pitch of {pitch_x:.4f} x {pitch_y:.4f} um")

        macros = read_macros(args.def_file, args.lef) if args.lef else []
        if args.cells and not args.lef:
            raise Failure("--cells needs --lef, to leave the macros out")
        logic = cells_by_window(read_cells(args.def_file, block_masters(args.lef)), die, grid) if args.cells else {}
        union = set()
        reached = {}
        if args.earlier_unreached:
            every = {(column, row) for column in range(columns) for row in range(rows)}
            union = every - read_names(args.earlier_unreached, grid)
            print(f"{args.earlier_draws} earlier draws, folders not read: {len(union)} windows reached, "
                  f"{columns * rows - len(union)} unreached")
        with ProcessPoolExecutor(max_workers=args.jobs) as pool:
            for folder in args.draws:
                verdict, windows = read_draw(folder, die, grid, pool)
                added = set(windows) - union
                union |= added
                for window in windows:
                    reached[window] = reached.get(window, 0) + 1
                print(f"{folder}: {len(windows)} windows, {len(added)} new, union {len(union)}; {verdict}")
                if args.list:
                    print(wrapped(windows))
                    if added and added != set(windows):
                        print("  new:")
                        print(wrapped(added))
    except Failure as error:
        sys.exit(f"drc_windows: {error}")

    missing = {(column, row) for column in range(columns) for row in range(rows)} - union
    print(f"union: {len(union)} of {columns * rows} windows")
    if missing:
        print(f"never reached ({len(missing)}):")
        print(wrapped(missing))
    if args.map:
        print("       " + "".join(str(column // 10) if column % 10 == 0 else " " for column in range(columns)))
        for row in reversed(range(rows)):
            cells = "".join("-" if (column, row) in missing else "o" for column in range(columns))
            print(f"row {row:2d} {cells}")
    if args.counts:
        print("draws that reached each window, top row first (. none, + ten or more):")
        print("       " + "".join(str(column // 10) if column % 10 == 0 else " " for column in range(columns)))
        for row in reversed(range(rows)):
            cells = ""
            for column in range(columns):
                count = reached.get((column, row), 0)
                cells += "." if count == 0 else "+" if count >= 10 else str(count)
            print(f"row {row:2d} {cells}")
    if macros:
        classes = {"wholly over macros": [], "partly over macros": [], "clear of macros": []}
        for column in range(columns):
            for row in range(rows):
                cover = macro_cover(window_box((column, row), die, grid), macros)
                kind = "wholly over macros" if cover > 1 - 1e-9 else "partly over macros" if cover > 0 else "clear of macros"
                classes[kind].append((column, row))
        print(f"{len(macros)} macros")
        for kind, windows in classes.items():
            never = [window for window in windows if window in missing]
            print(f"{kind}: {len(windows)} windows, {len(never)} never reached")
            if never and kind == "clear of macros":
                print(wrapped(never))
    if args.cells:
        draws = len(args.draws)
        print(f"windows by the logic cells whose origin lies in them (fill, decap and taps left out), over {draws} draws:")
        print("    cells        windows  reached  never  draws a window")
        classes = [("none", 0, 0), ("1 to 100", 1, 100), ("101 to 200", 101, 200), ("over 200", 201, math.inf)]
        for label, low, high in classes:
            windows = [(column, row) for column in range(columns) for row in range(rows)
                       if low <= logic.get((column, row), 0) <= high]
            never = [window for window in windows if window in missing]
            mean = sum(reached.get(window, 0) for window in windows) / len(windows) if windows else 0.0
            print(f"    {label:12s} {len(windows):7d} {len(windows) - len(never):8d} {len(never):6d}  {mean:.2f}")
        empty = [(column, row) for column in range(columns) for row in range(rows) if not logic.get((column, row))]
        never = [window for window in empty if window in missing]
        rate = sum(reached.get(window, 0) for window in empty) / len(empty) / draws if empty else 0.0
        if never and rate == 0:
            print(f"no window without a logic cell was drawn, so no rate is projected for the {len(never)} never reached")
        elif never:
            print(f"windows with no logic cell were drawn at {100 * rate:.2f}% a draw on average; "
                  f"if each of the {len(never)} never reached were drawn at that rate:")
            for further in (10, 40, 100):
                print(f"    {further} further draws would reach about {len(never) * (1 - (1 - rate) ** further):.1f} of them")
            print(f"    every one of them would be reached with a chance of 95% after {draws_for_all(len(never), rate, 0.95)} "
                  f"further draws")


def cut_main(args):
    try:
        die = read_die(args.def_file)
        grid = lattice(die)
        wanted = read_names(args.among, grid) if args.among else None
        with ProcessPoolExecutor(max_workers=args.jobs) as pool:
            for folder in args.draws:
                windows = cut_windows(folder, args.cut, die, grid, pool)
                line = f"{folder}: {len(windows)} windows cut, deck not judged here"
                if wanted is not None:
                    hits = sorted(windows & wanted)
                    line += f"; {len(hits)} of the {len(wanted)} listed: {' '.join(name(w) for w in hits) or 'none'}"
                print(line)
                if args.list:
                    print(wrapped(windows))
    except Failure as error:
        sys.exit(f"drc_windows: {error}")


if __name__ == "__main__":
    main()
