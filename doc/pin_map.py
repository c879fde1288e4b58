#!/usr/bin/env python3
"""Pin map of the routed top from its DEF, as a reStructuredText table.

usage: doc/pin_map.py DEF [DOCUMENT [NAME]]

With a document, the text between its two pin-map markers is replaced; with a name, between the markers of
that name (".. pin map of NAME, generated" and ".. end of pin map of NAME"), so that a document can hold the
maps of several layouts.
"""
import re
import sys
from collections import defaultdict

BEGIN = ".. pin map, generated"
END = ".. end of pin map"

SOUTH_GROUPS = [
    ("``scan_in``", ["scan_in"]),
    ("``scan_en``, ``test_mode``, ``scan_clk``, ``rst_n``, ``ref_clk``, ``core_clk_out``",
     ["scan_en", "test_mode", "scan_clk", "rst_n", "ref_clk", "core_clk_out"]),
    ("``scan_out``", ["scan_out"]),
]
PORT_SIGNALS = {"req_valid": 1, "req_ready": 1, "req_flush": 1, "req_data": 64, "grant_valid": 1, "grant_data": 48}


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    signals, supplies = [], defaultdict(list)
    for entry in re.split(r"\n\s+- ", section)[1:]:
        name = entry.split()[0]
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place.group(3) != "N":
            sys.exit(f"{name}: orientation {place.group(3)} is not handled")
        x0, y0 = int(place.group(1)) / units, int(place.group(2)) / units
        shapes = []
        for layer, *box in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            left, bottom, right, top = (int(v) / units for v in box)
            shapes.append((layer, x0 + left, y0 + bottom, x0 + right, y0 + top))
        if "USE SIGNAL" in entry:
            match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
            index = int(match.group(2)) if match.group(2) is not None else None
            signals.append({"name": name, "base": match.group(1), "index": index, "x": x0, "y": y0,
                            "layer": shapes[0][0]})
        else:
            supplies[name].extend(shapes)
    return die, signals, supplies


def edge_of(pin, die):
    left, bottom, right, top = die
    distances = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
    return min(distances, key=distances.get)


def along(pin, edge):
    return pin["x"] if edge in ("south", "north") else -pin["y"]


def pitch_text(pins, edge):
    steps = sorted({round(abs(along(b, edge) - along(a, edge)), 3) for a, b in zip(pins, pins[1:])})
    if not steps:
        return ""
    return f"{steps[0]:.3f}" if len(steps) == 1 else f"{steps[0]:.3f} to {steps[-1]:.3f}"


def span_text(pins, edge):
    axis = "x" if edge in ("south", "north") else "y"
    first, last = pins[0][axis], pins[-1][axis]
    return f"{axis} {first:.3f}" if len(pins) == 1 else f"{axis} {first:.3f} to {last:.3f}"


def runs_text(pins):
    runs = []
    for pin in pins:
        last = runs[-1] if runs else None
        if last and pin["base"] == last[0] and pin["index"] is not None and pin["index"] == last[2] + 1:
            last[2] = pin["index"]
        else:
            runs.append([pin["base"], pin["index"], pin["index"]])
    words = []
    for base, first, last in runs:
        if first is None:
            words.append(f"``{base}``")
        elif first == last:
            words.append(f"``{base}[{first}]``")
        else:
            words.append(f"``{base}[{first}]`` to ``[{last}]``")
    return ", ".join(words)


def bus_order(pins, edge):
    direction = {"south": "west to east", "north": "west to east", "west": "north to south", "east": "north to south"}
    rising = pins[0]["index"] < pins[-1]["index"]
    return f"bit {pins[0]['index']} first, bits {'rising' if rising else 'falling'} {direction[edge]}"


def row(cells):
    return "   * - " + "\n     - ".join(cells)


def table(die, signals, supplies):
    rows = []
    by_base = defaultdict(list)
    for pin in signals:
        by_base[pin["base"]].append(pin)

    def group(label, bases, order=None):
        pins = [pin for base in bases for pin in by_base[base]]
        edge = edge_of(pins[0], die)
        pins.sort(key=lambda pin: along(pin, edge))
        layers = sorted({pin["layer"] for pin in pins})
        if order is None:
            order = bus_order(pins, edge) if len(bases) == 1 else runs_text(pins) + ", " + (
                "west to east" if edge in ("south", "north") else "north to south")
        rows.append([label, edge, ", ".join(layers), str(len(pins)), pitch_text(pins, edge), span_text(pins, edge), order])

    # bus
    group("``bus_in``", ["bus_in"])
    bus_x = {pin["index"]: pin["x"] for pin in by_base["bus_in"]}
    moved = sum(1 for pin in by_base["bus_out"] if abs(pin["x"] - bus_x.get(pin["index"], -1)) > 0.0005)
    group("``bus_out``", ["bus_out"], "every bit at the x of its ``bus_in`` bit" if not moved
          else f"{moved} bits away from the x of their ``bus_in`` bit")

    # clocks, reset and test
    for label, bases in SOUTH_GROUPS:
        group(label, bases)

    # line-card ports
    ports = defaultdict(list)
    for pin in signals:
        if pin["base"] in PORT_SIGNALS:
            ports[pin["index"] // PORT_SIGNALS[pin["base"]]].append(pin)
    for port in sorted(ports):
        pins = ports[port]
        edge = edge_of(pins[0], die)
        pins.sort(key=lambda pin: along(pin, edge))
        layers = sorted({pin["layer"] for pin in pins})
        rows.append([f"Port {port}", edge, ", ".join(layers), str(len(pins)), pitch_text(pins, edge),
                     span_text(pins, edge), runs_text(pins) + ", north to south"])

    # supplies
    for name in ("VDD", "VSS", "VDD_PLL"):
        shapes = supplies[name]
        layers = sorted({shape[0] for shape in shapes})
        straps = sorted({round((shape[1] + shape[3]) / 2, 3) for shape in shapes})
        left, bottom = min(s[1] for s in shapes), min(s[2] for s in shapes)
        right, top = max(s[3] for s in shapes), max(s[4] for s in shapes)
        steps = [round(b - a, 3) for a, b in zip(straps, straps[1:])]
        pitch = max(set(steps), key=steps.count)
        rows.append([f"``{name}``", "over the block", ", ".join(layers), f"{len(straps)} straps", f"{pitch:.3f}",
                     f"x {left:.3f} to {right:.3f}, y {bottom:.3f} to {top:.3f}", "vertical straps"])

    lines = [
        "This table is generated by ``doc/pin_map.py`` from the PINS section of the routed",
        "top's DEF. Positions are pin centres in um from the block's lower-left corner,",
        "and the pitch is between neighbouring pins.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 22 9 7 9 13 18 22",
        "",
        row(["Pins", "Edge", "Layer", "Count", "Pitch (um)", "Position (um)", "Order"]),
    ]
    lines += [row(cells) for cells in rows]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) not in (2, 3, 4):
        sys.exit(__doc__.strip())
    text = table(*read_pins(sys.argv[1]))
    if len(sys.argv) == 2:
        sys.stdout.write(text)
        return
    document = open(sys.argv[2]).read()
    begin, end = BEGIN, END
    if len(sys.argv) == 4:
        begin, end = f".. pin map of {sys.argv[3]}, generated", f".. end of pin map of {sys.argv[3]}"
    start, stop = document.index(begin), document.index(end)
    start = document.index("\n", start) + 1
    open(sys.argv[2], "w").write(document[:start] + "\n" + text + "\n" + document[stop:])


if __name__ == "__main__":
    main()
