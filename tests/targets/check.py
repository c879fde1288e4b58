#!/usr/bin/env python3
import argparse
import csv
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PARTITION = "input_scheduler"
TOP = "pigfish_arb"

# targets of the specification that the sign-off command does not measure; utilization is 53% within a point
SLVT_PCT = 35.0
UTILIZATION_PCT = (52.0, 54.0)
ASPECT = (0.75, 0.85)
CHANNEL_UM = 12.0
# shift time follows the longest chain, which stays within 10% of the mean over all chains
CHAIN_OVER_MEAN_PCT = 10.0
# the specification gives no skew; this is the bound that both levels' trees are built to, and it also holds
# between the levels
SKEW_PS = 30.0
PLL_HALO_UM = 4.0
PLL_FREE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
BUS_BITS = 544
# the PLL's pins lie 0.2 um inside its edge; wires that reach them may enter that far
PLL_PIN_REACH_UM = 0.3

FLOP = re.compile(r"^(DFF|SDF)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Missing(Exception):
    pass


# settings of the Makefile, with BUILD set when the layouts lie in another build folder (a grade's)
MAKE_SETTINGS = []


def setting(name):
    found = subprocess.run(["make", "-s", "--no-print-directory", *MAKE_SETTINGS, "--eval=print-%: ; @echo $($*)",
                            f"print-{name}"], cwd=ROOT, capture_output=True, text=True)
    return found.stdout.split()


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"{path} is missing")
    return path


def read_text(path):
    path = need(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


# LEF: sites, macros with class, size and pin directions, routing layer widths, fixed vias
def read_lef(paths):
    lef = {"sites": {}, "macros": {}, "widths": {}, "vias": {}}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
            lef["sites"][name] = (float(width), float(height))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            pins = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))
            lef["macros"][name] = {"class": kind.group(1) if kind else "CORE",
                                   "size": (float(size.group(1)), float(size.group(2))), "pins": pins}
        for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            if "TYPE ROUTING" in body and width:
                lef["widths"][name] = float(width.group(1))
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
            shapes = {}
            for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", body, re.S):
                for rect in re.findall(r"RECT ([-\d. ]+);", rects):
                    shapes.setdefault(layer, []).append(tuple(float(value) for value in rect.split()))
            lef["vias"][name] = shapes
    return lef


def statements(path, sections):
    """(section, tokens) of each statement in the named sections; header lines come as (keyword, tokens)."""
    section = None
    pending = []
    with open(need(path)) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words and words[0] in sections and len(words) > 1 and words[1].isdigit():
                    section = words[0]
                elif words and words[0] in ("UNITS", "DIEAREA", "ROW"):
                    yield words[0], words
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            pending.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(pending).split()
                pending = []


def points(tokens):
    return [(tokens[i + 1], tokens[i + 2]) for i, token in enumerate(tokens) if token == "("]


def box(x, y, width, height, orient):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def read_def(path, lef, routes_over=None):
    """Components, pins and net connections of a DEF; with routes_over, also the wire shapes on the PLL's free
    layers that overlap that box, by net."""
    design = {"components": {}, "pins": {}, "nets": {}, "shapes": [], "die": None, "rows": [], "routed_nets": 0,
              "routes_read": routes_over is not None}
    units = 1000.0
    vias = dict(lef["vias"])
    for section, tokens in statements(path, ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS")):
        if section == "UNITS":
            units = float(tokens[3])
            continue
        if section == "DIEAREA":
            corners = [(float(x) / units, float(y) / units) for x, y in points(tokens)]
            design["die"] = (min(x for x, _ in corners), min(y for _, y in corners),
                             max(x for x, _ in corners), max(y for _, y in corners))
            continue
        if section == "ROW":
            width, height = lef["sites"][tokens[2]]
            x, y = float(tokens[3]) / units, float(tokens[4]) / units
            count, step = int(tokens[7]), float(tokens[11]) / units
            design["rows"].append((x, y, x + max(step * (count - 1), 0) + width, y + height))
            continue
        if tokens[0] != "-":
            continue
        name = tokens[1]
        if section == "VIAS":
            vias[name] = generated_via(tokens, units)
        elif section == "COMPONENTS":
            placed = [i for i, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
            if placed:
                i = placed[0]
                design["components"][name] = (tokens[2], float(tokens[i + 2]) / units, float(tokens[i + 3]) / units,
                                              tokens[i + 5])
            else:
                design["components"][name] = (tokens[2], None, None, None)
        elif section == "PINS":
            text = " ".join(tokens)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if layer and placed:
                x0, y0, x1, y1 = (float(value) / units for value in layer.groups()[1:])
                x, y = float(placed.group(1)) / units, float(placed.group(2)) / units
                if placed.group(3) in ("S", "FN"):
                    x0, x1 = -x1, -x0
                if placed.group(3) in ("S", "FS"):
                    y0, y1 = -y1, -y0
                design["pins"][name] = {"layer": layer.group(1), "box": (x + x0, y + y0, x + x1, y + y1)}
            else:
                design["pins"][name] = {"layer": None, "box": None}
        else:
            end = next((i for i, token in enumerate(tokens) if token == "+"), len(tokens))
            design["nets"][name] = [(tokens[i + 1], tokens[i + 2]) for i in range(2, end) if tokens[i] == "("]
            if section == "NETS" and "ROUTED" in tokens[end:]:
                design["routed_nets"] += 1
            if routes_over is not None:
                for layer, rect in wires(tokens, end, section == "SPECIALNETS", lef, vias, units):
                    if layer in PLL_FREE_LAYERS and overlap(rect, routes_over):
                        design["shapes"].append((name, layer, rect))
    return design


def generated_via(tokens, units):
    text = " ".join(tokens)
    shapes = {}
    for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        shapes.setdefault(layer, []).append(tuple(float(value) / units for value in (x0, y0, x1, y1)))
    rule = re.search(r"CUTSIZE (\d+) (\d+).*LAYERS (\S+) \S+ (\S+).*CUTSPACING (\d+) (\d+).*ENCLOSURE (\d+) (\d+) (\d+) (\d+)"
                     r"(?:.*ROWCOL (\d+) (\d+))?", text)
    if rule:
        cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = rule.groups()
        rows, columns = int(rows or 1), int(columns or 1)
        span_x = (columns * int(cut_x) + (columns - 1) * int(space_x)) / 2
        span_y = (rows * int(cut_y) + (rows - 1) * int(space_y)) / 2
        for layer, extra_x, extra_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
            half_x, half_y = (span_x + int(extra_x)) / units, (span_y + int(extra_y)) / units
            shapes.setdefault(layer, []).append((-half_x, -half_y, half_x, half_y))
    return shapes


def wires(tokens, start, special, lef, vias, units):
    """(layer, box in um) of each wire, patch and via metal of a net's routing."""
    i = start
    layer, width, last = None, 0.0, None
    keywords = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
    while i < len(tokens):
        token = tokens[i]
        if token in keywords:
            layer = tokens[i + 1]
            i += 2
            if special and i < len(tokens) and re.fullmatch(r"\d+", tokens[i]):
                width = float(tokens[i]) / units
                i += 1
            else:
                width = lef["widths"].get(layer, 0.0)
            last = None
            continue
        if token == "(" and layer:
            x = last[0] if tokens[i + 1] == "*" else float(tokens[i + 1]) / units
            y = last[1] if tokens[i + 2] == "*" else float(tokens[i + 2]) / units
            close = tokens.index(")", i)
            point = (x, y)
            if last is not None:
                half = width / 2
                yield layer, (min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half)
            last = point
            i = close + 1
            continue
        if token == "RECT" and tokens[i + 1] == "(" and last is not None:
            dx0, dy0, dx1, dy1 = (float(value) / units for value in tokens[i + 2:i + 6])
            yield layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)
            i += 7
            continue
        if token == "VIRTUAL":
            last = None
            i += 1
            continue
        if token in vias and last is not None:
            for via_layer, rects in vias[token].items():
                for rect in rects:
                    yield via_layer, (last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3])
            i += 1
            continue
        if token == "+" and i + 1 < len(tokens) and tokens[i + 1] not in keywords:
            i += 2
            continue
        i += 1


class Absent:
    """A layout that could not be read; any use of it stops its check with the reason."""

    def __init__(self, reason):
        self.reason = reason

    def __getitem__(self, key):
        raise Missing(self.reason)


class Checks:
    def __init__(self):
        self.results = []

    def judge(self, name, passed, text):
        self.results.append((name, passed, text))
        print(self.line(name, passed, text))

    @staticmethod
    def line(name, passed, text):
        return f"{'PASS' if passed else 'FAIL'}  {name:<28} {text}"

    def run(self, name, function, *arguments):
        try:
            function(*arguments)
        except Missing as error:
            self.judge(name, False, f"cannot run: {error}")
        except (KeyError, ValueError, IndexError) as error:
            self.judge(name, False, f"cannot run: {type(error).__name__} {error}")


def cell_counts(design, lef):
    counts = {"cells": 0, "slvt": 0, "cell_area": 0.0, "tap_area": 0.0, "macro_area": 0.0}
    for master, *_ in design["components"].values():
        macro = lef["macros"].get(master)
        if macro is None:
            raise Missing(f"no LEF for {master}")
        width, height = macro["size"]
        kind = macro["class"]
        if kind.startswith("BLOCK"):
            counts["macro_area"] += width * height
        elif kind == "CORE WELLTAP":
            counts["tap_area"] += width * height
        elif kind.startswith("CORE") and kind != "CORE SPACER":
            counts["cells"] += 1
            counts["cell_area"] += width * height
            counts["slvt"] += master.endswith("_SL")
    return counts


def check_slvt(checks, partition, top, lef):
    levels = {}
    for level, design in (("partition", partition), ("top", top)):
        try:
            counts = cell_counts(design, lef)
        except Missing as error:
            checks.judge(f"slvt/{level}", False, f"cannot run: {error}")
            continue
        share = 100 * counts["slvt"] / max(counts["cells"], 1)
        levels[level] = counts
        checks.judge(f"slvt/{level}", share <= SLVT_PCT,
                     f"{share:.1f}% SLVT of {counts['cells']} cells (at most {SLVT_PCT:g}%)")
    if len(levels) < 2:
        checks.judge("slvt/block", False, "cannot run: both levels are needed")
    else:
        copies = sum(1 for master, *_ in top["components"].values() if master == PARTITION)
        cells = levels["top"]["cells"] + copies * levels["partition"]["cells"]
        slvt = levels["top"]["slvt"] + copies * levels["partition"]["slvt"]
        share = 100 * slvt / max(cells, 1)
        checks.judge("slvt/block", share <= SLVT_PCT,
                     f"{share:.1f}% SLVT of {cells} cells, top and {copies} partitions (at most {SLVT_PCT:g}%)")


def core_box(design):
    if not design["rows"]:
        raise Missing("the layout has no rows")
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def check_utilization(checks, partition, lef):
    counts = cell_counts(partition, lef)
    core = core_box(partition)
    area = (core[2] - core[0]) * (core[3] - core[1])
    share = 100 * (counts["cell_area"] + counts["tap_area"] + counts["macro_area"]) / area
    low, high = UTILIZATION_PCT
    checks.judge("utilization/partition", low <= share <= high,
                 f"{share:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core, cells, taps and macros "
                 f"({low:g} to {high:g}%)")


def check_chains(checks, path):
    lengths = {}
    for line in read_text(path).splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) == 3 and fields[0].isdigit():
            lengths[int(fields[0])] = int(fields[1])
        elif not line.startswith("chains "):
            raise Missing(f"{path} has an unread line: {line!r}")
    if not lengths:
        raise Missing(f"{path} lists no chains")
    mean = sum(lengths.values()) / len(lengths)
    port, longest = max(lengths.items(), key=lambda item: item[1])
    over = 100 * (longest - mean) / mean
    checks.judge("scan_chains/top", over <= CHAIN_OVER_MEAN_PCT,
                 f"longest of {len(lengths)} chains {longest} flops at port {port}, {over:.1f}% over the mean of "
                 f"{mean:.1f} (at most {CHAIN_OVER_MEAN_PCT:g}%)")


def partition_boxes(top, lef):
    boxes = {}
    for name, (master, x, y, orient) in top["components"].items():
        if master == PARTITION:
            if x is None:
                raise Missing(f"{name} is not placed")
            boxes[name] = box(x, y, *lef["macros"][master]["size"], orient)
    if not boxes:
        raise Missing(f"the top holds no {PARTITION}")
    return boxes


def check_outline(checks, top):
    x0, y0, x1, y1 = top["die"]
    ratio = (x1 - x0) / (y1 - y0)
    checks.judge("outline/top", ASPECT[0] <= ratio <= ASPECT[1],
                 f"{x1 - x0:.1f} x {y1 - y0:.1f} um, width to height {ratio:.3f} ({ASPECT[0]:g} to {ASPECT[1]:g})")


def check_channels(checks, top, lef):
    boxes = partition_boxes(top, lef)
    columns = {}
    for name, rect in boxes.items():
        columns.setdefault(round(rect[0], 1), []).append((rect, name))
    gaps = []
    for column in columns.values():
        column.sort()
        for (below, lower), (above, upper) in zip(column, column[1:]):
            gaps.append((above[1] - below[3], lower, upper))
    if not gaps:
        raise Missing("no two partitions share a column")
    worst = max(gaps)
    checks.judge("channels/top", all(0 < gap <= CHANNEL_UM for gap, *_ in gaps),
                 f"{len(gaps)} channels from {min(gaps)[0]:.2f} to {worst[0]:.2f} um, widest between {worst[1]} and "
                 f"{worst[2]} (at most {CHANNEL_UM:g} um)")


def signoff_figures(path, layout):
    """The figures of a sign-off report, which must have been made from this layout."""
    report = json.loads(read_text(path))
    digest = hashlib.sha256(need(layout).read_bytes()).hexdigest()
    made_from = [value for name, value in report.get("inputs", {}).items() if name.endswith(".def")]
    if digest not in made_from:
        raise Missing(f"{path} was made from another layout than {layout}")
    return report["figures"]


def check_clocks(checks, reports, layouts, flat):
    for level, path in reports.items():
        try:
            figures = signoff_figures(path, layouts[level])
            skew, latency = 1000 * figures["clock_skew_ns"], 1000 * figures["clock_latency_ns"]
        except Missing as error:
            checks.judge(f"clock_skew/{level}", False, f"cannot run: {error}")
            continue
        except (KeyError, ValueError) as error:
            checks.judge(f"clock_skew/{level}", False, f"cannot run: {path} has no clock figures ({error})")
            continue
        checks.judge(f"clock_skew/{level}", skew <= SKEW_PS,
                     f"{skew:.1f} ps between the earliest and latest register, insertion {latency:.1f} ps mean "
                     f"(skew at most {SKEW_PS:g} ps)")

    # the levels' trees must meet: every partition's registers at the spine's mean arrival in flat timing
    for run in ("func_slow", "func_fast", "shift_slow", "shift_fast"):
        name = f"clock_balance/{run}"
        try:
            text = read_text(Path(flat) / run / "summary.txt")
        except Missing as error:
            checks.judge(name, False, f"cannot run: {error}")
            continue
        means = {owner: float(value) for owner, value in re.findall(r"^mean_arrival\t(\S+)\t([-\d.]+)", text, re.M)}
        if "spine" not in means or len(means) < 2:
            checks.judge(name, False, "cannot run: no mean arrivals in the flat summary")
            continue
        spine = means.pop("spine")
        apart = {owner: value - spine for owner, value in means.items()}
        worst = max(apart, key=lambda owner: abs(apart[owner]))
        checks.judge(name, abs(apart[worst]) <= SKEW_PS,
                     f"spine registers at {spine:.1f} ps, partitions {min(means.values()):.1f} to "
                     f"{max(means.values()):.1f}, worst {worst} {apart[worst]:+.1f} ps (within {SKEW_PS:g} ps)")


def pll_box(top, lef):
    if "u_pll" not in top["components"]:
        raise Missing("the top has no u_pll")
    master, x, y, orient = top["components"]["u_pll"]
    if x is None:
        raise Missing("u_pll is not placed")
    return box(x, y, *lef["macros"][master]["size"], orient)


def check_pll_halo(checks, top, lef):
    pll = pll_box(top, lef)
    halo = grown(pll, PLL_HALO_UM)
    inside = []
    for name, (master, x, y, orient) in top["components"].items():
        macro = lef["macros"][master]
        if macro["class"].startswith("BLOCK") or x is None:
            continue
        if overlap(box(x, y, *macro["size"], orient), halo):
            inside.append(name)
    checks.judge("pll_halo/top", not inside,
                 f"standard cells within {PLL_HALO_UM:g} um of u_pll: {len(inside)}" +
                 (f", such as {', '.join(sorted(inside)[:3])}" if inside else ""))


def check_pll_wires(checks, top, lef):
    if not top["routes_read"] or not top["routed_nets"]:
        raise Missing("the top layout is not routed")
    pll = pll_box(top, lef)
    pll_nets = {net for net, connections in top["nets"].items() if any(inst == "u_pll" for inst, _ in connections)}
    inner = grown(pll, -PLL_PIN_REACH_UM)
    over = []
    for net, layer, rect in top["shapes"]:
        if net == "VDD_PLL":
            continue
        if net in pll_nets and net not in ("VDD", "VSS") and not overlap(rect, inner):
            continue
        over.append((net, layer))
    nets = sorted({net for net, _ in over})
    layers = sorted({layer for _, layer in over})
    checks.judge("pll_blockage/top", not over,
                 f"wire shapes below M8 over u_pll from signal or core supply nets: {len(over)} of {len(nets)} nets" +
                 (f", on {' '.join(layers)}, nets such as {', '.join(nets[:3])}" if over else ""))


def bus_name(name):
    return name.replace("\\", "")


def check_bus_order(checks, top):
    problems = []
    last = None
    for bit in range(BUS_BITS):
        south, north = top["pins"].get(f"bus_in[{bit}]"), top["pins"].get(f"bus_out[{bit}]")
        if not south or not north or south["box"] is None or north["box"] is None:
            problems.append(f"bit {bit} has no placed pins")
            continue
        x_in = (south["box"][0] + south["box"][2]) / 2
        x_out = (north["box"][0] + north["box"][2]) / 2
        if abs(x_in - x_out) > 0.001:
            problems.append(f"bit {bit} at x {x_in:.3f} south and {x_out:.3f} north")
        if last is not None and x_in <= last:
            problems.append(f"bit {bit} at x {x_in:.3f} is not east of bit {bit - 1}")
        last = x_in
    extra = sum(1 for name in top["pins"] if re.fullmatch(r"bus_(in|out)\[\d+\]", name)) - 2 * BUS_BITS
    if extra:
        problems.append(f"{extra:+d} bus pins beyond {BUS_BITS} bits")
    checks.judge("bus_order/top", not problems,
                 f"{BUS_BITS} bits, bus_in[i] and bus_out[i] at one x, x rising with i" if not problems
                 else f"faults: {len(problems)}, {'; '.join(problems[:3])}")


def check_bus_stations(checks, top, lef):
    loads = {}
    drivers = {}
    for net, connections in top["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                direction = "INPUT" if pin.startswith("bus_in") else "OUTPUT"
                (drivers if direction == "INPUT" else loads).setdefault(net, []).append((inst, pin))
                continue
            if inst not in top["components"]:
                continue
            master = top["components"][inst][0]
            direction = lef["macros"][master]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers.setdefault(net, []).append((inst, pin))
            elif direction == "INPUT":
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in top["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    # scan chains may tap a station, at a scan input or a scan output port, beside the bus path
    taps = set()

    def follow(net, inverted):
        """From a net through buffers and inverters to the next flop data pins or ports: (ends, faults)."""
        ends, faults = [], []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    taps.add(pin)
                else:
                    ends.append(("PIN", pin, inverted))
                continue
            master = top["components"][inst][0]
            if SEQUENTIAL.match(master):
                if pin == "D" and FLOP.match(master):
                    ends.append((inst, master, inverted))
                elif pin == "SI":
                    taps.add(inst)
                else:
                    faults.append(f"{bus_name(inst)} pin {pin}")
            elif BUFFER.match(master) or INVERTER.match(master):
                outputs = [p for p, d in lef["macros"][master]["pins"].items() if d == "OUTPUT"]
                onward = net_of.get((inst, outputs[0])) if outputs else None
                if onward is None:
                    faults.append(f"{bus_name(inst)} drives nothing")
                    continue
                more, wrong = follow(onward, inverted ^ bool(INVERTER.match(master)))
                ends += more
                faults += wrong
            else:
                faults.append(f"{bus_name(inst)} ({master})")
        return ends, faults

    def flop_output(inst, master):
        for pin in ("Q", "QN"):
            if (inst, pin) in net_of:
                return net_of[(inst, pin)], pin == "QN"
        return None, False

    faults = []
    for bit in range(BUS_BITS):
        start = net_of.get(("PIN", f"bus_in[{bit}]"))
        if start is None:
            faults.append(f"bus_in[{bit}] is not connected")
            continue
        net, inverted, stations = start, False, 0
        while True:
            ends, wrong = follow(net, inverted)
            if wrong:
                faults.append(f"bit {bit}: {', '.join(wrong[:2])} on the path")
                break
            if len(ends) != 1:
                faults.append(f"bit {bit}: {len(ends)} loads after {stations} stations")
                break
            inst, master, inverted = ends[0]
            if inst == "PIN":
                if master != f"bus_out[{bit}]" or stations != 2 or inverted:
                    faults.append(f"bit {bit} reaches {master} through {stations} stations" +
                                  (", inverted" if inverted else ""))
                break
            stations += 1
            if stations > 2:
                faults.append(f"bit {bit}: a third register {bus_name(inst)}")
                break
            net, flipped = flop_output(inst, master)
            inverted ^= flipped
            if net is None:
                faults.append(f"bit {bit}: {bus_name(inst)} drives nothing")
                break
    checks.judge("bus_stations/top", not faults,
                 f"every one of {BUS_BITS} bits runs bus_in, register, register, bus_out with only buffers between; "
                 f"scan taps: {len(taps)}" if not faults else f"faults: {len(faults)}, {'; '.join(faults[:3])}")


def nominal_volts(top_config, net):
    config = tomllib.loads(read_text(top_config))
    given = config.get("power", {}).get("volts", {})
    corner = config.get("power", {}).get("corner", "typical")
    if net in given:
        return float(given[net]), corner
    libraries = {"typical": "LIB_TYPICAL", "slow": "LIB_SLOW", "fast": "LIB_FAST"}.get(corner)
    if libraries is None:
        raise Missing(f"the power corner {corner} is not one of the kit's three")
    for path in setting(libraries):
        found = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", read_text(path))
        if found:
            return float(found.group(1)), corner
    raise Missing(f"no nom_voltage in the {corner} libraries")


def check_ir(checks, folder, report, layout, top_config, limits):
    for name, net, where, match in (("ir/VDD_PLL_at_pll", "VDD_PLL", "u_pll", lambda instance: instance == "u_pll"),
                                    ("ir/VDD_at_matcher", "VDD", "the matcher",
                                     lambda instance: instance.startswith("u_matcher."))):
        try:
            signoff_figures(report, layout)
            limit = tomllib.loads(read_text(limits))["limits"]["ir_drop_pct"]
            volts, corner = nominal_volts(top_config, net)
            with open(need(Path(folder) / f"{net}.voltage.csv")) as stream:
                rows = [row for row in csv.DictReader(stream) if match(row["Instance"].replace("\\", ""))]
        except Missing as error:
            checks.judge(name, False, f"cannot run: {error}")
            continue
        except KeyError as error:
            checks.judge(name, False, f"cannot run: no {error} in the limits or in {net}.voltage.csv")
            continue
        if not rows:
            checks.judge(name, False, f"cannot run: no {net} pin of {where} in {net}.voltage.csv")
            continue
        worst = min(rows, key=lambda row: float(row["Voltage"]))
        drop = volts - float(worst["Voltage"])
        share = 100 * drop / volts
        checks.judge(name, share <= limit,
                     f"{share:.2f}% ({1000 * drop:.1f} mV of {volts:g} V at {corner}) at "
                     f"{worst['Instance'].replace(chr(92), '')} over {len(rows)} pins (at most {limit:g}%)")


def main():
    parser = argparse.ArgumentParser(description="Targets that the sign-off command does not measure.")
    parser.add_argument("--self-test", action="store_true",
                        help="run every check on a damaged copy of its input; each must fail")
    parser.add_argument("--partition-def", default=f"build/{PARTITION}/final.def")
    parser.add_argument("--top-def", default=f"build/{TOP}/final.def",
                        help="the routed top; before it is finished, its latest routed stage")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off command's runs")
    parser.add_argument("--flat", default="build/flat_timing", help="folder of the flat timing runs")
    parser.add_argument("--chains", default=f"build/{TOP}/reports/scan_chains_all.txt",
                        help="lengths of all chains at the top's ports")
    parser.add_argument("--partition-config", default=PARTITION, help="name of the partition's sign-off run")
    parser.add_argument("--top-config", default=TOP, help="name of the top's sign-off run")
    parser.add_argument("--out", default="build/targets", help="folder of the report")
    parser.add_argument("--build", help="the Makefile's build folder, for the views that it names (a grade's)")
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="partition utilization bounds in percent, for a derivative with its own target "
                             "(default the specification's 52 to 54)")
    arguments = parser.parse_args()
    if arguments.build:
        MAKE_SETTINGS.append(f"BUILD={arguments.build}")
    if arguments.utilization:
        global UTILIZATION_PCT
        UTILIZATION_PCT = tuple(arguments.utilization)
    for key in ("partition_def", "top_def", "signoff", "flat", "chains", "out"):
        if getattr(arguments, key) == parser.get_default(key):
            continue
        given = os.path.abspath(getattr(arguments, key))
        inside = os.path.relpath(given, ROOT)
        setattr(arguments, key, given if inside.startswith("..") else inside)
    os.chdir(ROOT)

    lef_paths = setting("TECH_LEF") + setting("SC_LEFS") + setting("MACRO_LEFS")
    lef_paths += [path for path in setting("PLL_VIEWS") if path.endswith(".lef")] + setting("PARTITION_LEF")
    lef = read_lef(lef_paths)
    signoff = Path(arguments.signoff)
    inputs = {
        "partition_def": Path(arguments.partition_def),
        "top_def": Path(arguments.top_def),
        "reports": {"partition": signoff / arguments.partition_config / "report.json",
                    "top": signoff / arguments.top_config / "report.json"},
        "flat": Path(arguments.flat),
        "ir": signoff / arguments.top_config / "ir",
        "top_config": f"signoff/{arguments.top_config}.toml",
        "limits": f"signoff/{TOP}.limits.toml",
        "chains": Path(arguments.chains),
    }
    if arguments.self_test:
        return self_test(inputs, lef)
    checks = run_checks(inputs, lef)
    failed = [entry for entry in checks.results if not entry[1]]
    closing = f"{len(checks.results) - len(failed)} passed, {len(failed)} failed"
    print(closing)
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    lines = [f"layouts: {inputs['partition_def']}, {inputs['top_def']}"]
    lines += [Checks.line(*entry) for entry in checks.results] + [closing]
    Path(arguments.out, "report.txt").write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


def run_checks(inputs, lef):
    checks = Checks()
    designs = {}
    for level, key in (("partition", "partition_def"), ("top", "top_def")):
        try:
            routes_over = None
            if level == "top":
                try:
                    routes_over = top_pll_region(inputs[key], lef)
                except Missing:
                    pass
            designs[level] = read_def(inputs[key], lef, routes_over)
        except Missing as error:
            designs[level] = Absent(f"no {level} layout, {error}")
    partition, top = designs["partition"], designs["top"]
    checks.run("slvt", check_slvt, checks, partition, top, lef)
    checks.run("utilization/partition", check_utilization, checks, partition, lef)
    checks.run("outline/top", check_outline, checks, top)
    checks.run("channels/top", check_channels, checks, top, lef)
    checks.run("scan_chains/top", check_chains, checks, inputs["chains"])
    layouts = {"partition": inputs["partition_def"], "top": inputs["top_def"]}
    check_clocks(checks, inputs["reports"], layouts, inputs["flat"])
    checks.run("pll_halo/top", check_pll_halo, checks, top, lef)
    checks.run("pll_blockage/top", check_pll_wires, checks, top, lef)
    checks.run("bus_order/top", check_bus_order, checks, top)
    checks.run("bus_stations/top", check_bus_stations, checks, top, lef)
    check_ir(checks, inputs["ir"], inputs["reports"]["top"], inputs["top_def"], inputs["top_config"], inputs["limits"])
    return checks


def top_pll_region(path, lef):
    """The PLL's box, from a first pass over the components, so that only the wires there are kept."""
    units = 1000.0
    for section, tokens in statements(path, ("COMPONENTS",)):
        if section == "UNITS":
            units = float(tokens[3])
        elif section == "COMPONENTS" and tokens[:2] == ["-", "u_pll"]:
            i = next(i for i, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER"))
            return box(float(tokens[i + 2]) / units, float(tokens[i + 3]) / units,
                       *lef["macros"][tokens[2]]["size"], tokens[i + 5])
    raise Missing(f"{path} has no placed u_pll")


def self_test(inputs, lef):
    sys.path.insert(0, "tests/cases")
    sys.dont_write_bytecode = True
    import targets_damaged
    folder = Path("build/targets/damaged")
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    damaged = targets_damaged.damage(inputs, folder)
    print(f"damaged copies in {folder}")
    checks = run_checks(damaged, lef)
    names = sorted({name for name, _, _ in checks.results})
    missed = [name for name, passed, _ in checks.results if passed]
    unshown = [name for name, _, text in checks.results if text.startswith("cannot run")]
    print(f"self-test: {len(names) - len(missed)} of {len(names)} checks fail on their damaged input")
    if missed:
        print(f"self-test: FAIL, passed on a damaged input: {', '.join(missed)}")
        return 1
    if unshown:
        print(f"self-test: FAIL, these could not run on their damaged input: {', '.join(unshown)}")
        return 1
    print("self-test: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
