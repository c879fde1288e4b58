#!/usr/bin/env python3
# usage: report.py RESULTS TOLERANCE CORNER LEVEL...
import re
import sys
from collections import defaultdict
from pathlib import Path

results = Path(sys.argv[1])
tolerance = float(sys.argv[2])
corner = sys.argv[3]
levels = sys.argv[4:]

FIGURES = {"input": ("setup", "hold"), "output": ("output max", "output min")}
SHORT = {"input": "in", "output": "out"}
HEADING = ("level", "ports", "dir", "bits", "figure", "routed", "view", "diff", "worst at", "result")
WIDTHS = (16, 20, 4, 5, 11, 9, 9, 8, 24, 0)


def number(text):
    return None if text == "-" else float(text)


def figures(direction, values):
    """Figures by (name, edge) from arrival and slack, in ps from the clock edge at the level's clock port."""
    arrival_max, slack_max = values[0:2], values[4:6]
    arrival_min, slack_min = values[2:4], values[6:8]
    found = {}
    for index, edge in enumerate(("rise", "fall")):
        if direction == "input":
            # latest and earliest arrival at the port that still meet setup and hold
            if arrival_max[index] is not None and slack_max[index] is not None:
                found[("setup", edge)] = arrival_max[index] + slack_max[index]
            if arrival_min[index] is not None and slack_min[index] is not None:
                found[("hold", edge)] = arrival_min[index] - slack_min[index]
        else:
            if arrival_max[index] is not None:
                found[("output max", edge)] = arrival_max[index]
            if arrival_min[index] is not None:
                found[("output min", edge)] = arrival_min[index]
    return found


def read(path):
    rows = {"routed": {}, "model": {}}
    through = {"routed": [], "model": []}
    model_only = []
    mode = None
    problems = []
    for index, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "mode" and len(fields) == 2:
            mode = fields[1]
        elif fields[0] in rows and len(fields) == 13:
            side, port, direction, kind = fields[:4]
            try:
                values = [number(field) for field in fields[4:12]]
                arcs = None if fields[12] == "-" else int(fields[12])
            except ValueError:
                problems.append("line %d of %s is not understood" % (index, path))
                continue
            if direction not in FIGURES or kind not in ("data", "clock", "constant"):
                problems.append("line %d of %s is not understood" % (index, path))
                continue
            rows[side][port] = (direction, kind, values, arcs)
        elif fields[0] == "through" and len(fields) == 4 and fields[1] in through:
            through[fields[1]].append((fields[2], fields[3]))
        elif fields[0] == "model_only" and len(fields) == 2:
            model_only.append(fields[1])
        else:
            problems.append("line %d of %s is not understood" % (index, path))
    return mode, rows, through, model_only, problems


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def row(*fields):
    return "".join(str(field).ljust(width) if width else str(field) for field, width in zip(fields, WIDTHS)).rstrip()


def value(figure):
    return "-" if figure is None else "%.2f" % figure


def check(level, lines):
    """Appends the level's table to lines; returns its summary and whether it passed."""
    path = results / level / "figures.tsv"
    if not path.is_file():
        lines.append(row(level, "-", "-", "-", "-", "-", "-", "-", "-", "FAIL: no figures, the session did not finish"))
        return "%s: no figures" % level, False
    mode, rows, through, model_only, problems = read(path)
    for problem in problems:
        lines.append(row(level, "-", "-", "-", "-", "-", "-", "-", "-", "FAIL: " + problem))
    routed, model = rows["routed"], rows["model"]
    # ports that the view leaves without arcs on purpose, named by the run script
    exempt = {}
    exempt_path = results / level / "exempt.tsv"
    if exempt_path.is_file():
        for line in exempt_path.read_text().splitlines():
            kind, port = line.split("\t")
            exempt[port] = kind
    if mode is None or not routed or not model:
        lines.append(row(level, "-", "-", "-", "-", "-", "-", "-", "-", "FAIL: the figures are incomplete"))
        return "%s: incomplete figures" % level, False

    # every comparison and every gap, by port group and figure
    compared = defaultdict(list)
    missing = defaultdict(list)
    untimed = defaultdict(list)
    notes = defaultdict(list)
    bits = defaultdict(set)
    passed = not problems
    for port in sorted(set(routed) | set(model)):
        direction = (routed.get(port) or model.get(port))[0]
        group = (group_of(port), direction)
        bits[group].add(port)
        if port not in routed or port not in model:
            notes[group].append("FAIL: %s has no %s row" % (port, "routed" if port not in routed else "view"))
            continue
        _, kind, routed_values, _ = routed[port]
        _, model_kind, model_values, arcs = model[port]
        if exempt.get(port) == "asynchronous":
            if arcs:
                notes[group].append("FAIL: asynchronous, yet the view has %d arcs on %s" % (arcs, port))
            else:
                notes[group].append("asynchronous, bounded inside the level, no arc in the view, not compared")
            continue
        if exempt.get(port) == "shift clock":
            if figures(direction, routed_values) or figures(direction, model_values) or arcs:
                notes[group].append("FAIL: %s is timed in this mode, yet listed as the shift clock" % port)
            else:
                notes[group].append("shift clock, reaches no register in this mode, not compared")
            continue
        if kind != model_kind:
            notes[group].append("FAIL: %s is %s in the routed level, %s on the view" % (port, kind, model_kind))
            continue
        if kind == "clock":
            notes[group].append("clock source, no figure of its own")
            continue
        if kind == "constant":
            if arcs:
                notes[group].append("FAIL: held constant, yet the view has %d arcs on %s" % (arcs, port))
            else:
                notes[group].append("held constant in this mode, no figure")
            continue
        routed_figures = figures(direction, routed_values)
        model_figures = figures(direction, model_values)
        if not routed_figures and not model_figures:
            untimed[group].append(port)
        for key in sorted(set(routed_figures) | set(model_figures)):
            if key in routed_figures and key in model_figures:
                difference = model_figures[key] - routed_figures[key]
                compared[group, key[0]].append((abs(difference), port, key[1], routed_figures[key],
                                                model_figures[key], difference))
            else:
                missing[group, key[0]].append((port, "view" if key in routed_figures else "routed",
                                               routed_figures.get(key), model_figures.get(key)))

    largest = None
    count = 0
    over_ports = set()
    missing_ports = set()
    for group in sorted(bits):
        name, direction = group
        size = len(bits[group])
        shown = False
        for figure in FIGURES[direction]:
            entries = compared.get((group, figure), [])
            gaps = missing.get((group, figure), [])
            if not entries and not gaps:
                continue
            shown = True
            faults = []
            over = [entry for entry in entries if entry[0] > tolerance]
            if over:
                faults.append("%d of %d figures over %.1f ps: %s" % (
                    len(over), len(entries), tolerance, ", ".join(sorted({entry[1] for entry in over})[:4])))
            if gaps:
                sides = sorted({gap[1] for gap in gaps})
                ports = sorted({gap[0] for gap in gaps})
                faults.append("no %s figure on %d bits" % (" or ".join(sides), len(ports)))
            count += len(entries)
            over_ports.update(entry[1] for entry in over)
            missing_ports.update(gap[0] for gap in gaps)
            if entries:
                worst = max(entries)
                if largest is None or worst[0] > largest[0]:
                    largest = worst + (figure,)
                fields = (value(worst[3]), value(worst[4]), "%+.2f" % worst[5], "%s %s" % (worst[1], worst[2]))
            else:
                gap = gaps[0]
                fields = (value(gap[2]), value(gap[3]), "-", gap[0])
            verdict = "FAIL: " + "; ".join(faults) if faults else "pass"
            passed = passed and not faults
            lines.append(row(level, name, SHORT[direction], size, figure, *fields, verdict))
        if untimed.get(group):
            passed = False
            shown = True
            lines.append(row(level, name, SHORT[direction], size, "-", "-", "-", "-", untimed[group][0],
                             "FAIL: timed in neither session on %d bits" % len(untimed[group])))
        for note in sorted(set(notes.get(group, []))):
            passed = passed and not note.startswith("FAIL")
            shown = True
            lines.append(row(level, name, SHORT[direction], size, "-", "-", "-", "-", "-", note))
        if not shown:
            passed = False
            lines.append(row(level, name, SHORT[direction], size, "-", "-", "-", "-", "-", "FAIL: no figure"))

    for pin in model_only:
        passed = False
        lines.append(row(level, pin, "-", 1, "-", "-", "-", "-", "-", "FAIL: a pin of the view only"))
    counts = (len(through["routed"]), len(through["model"]))
    if any(counts):
        passed = False
        first = (through["routed"] or through["model"])[0]
        lines.append(row(level, "port to port", "-", "-", "-", counts[0], counts[1], "-", "%s %s" % first,
                         "FAIL: paths from input to output, not compared"))
    else:
        lines.append(row(level, "port to port", "-", "-", "-", 0, 0, "-", "-", "no path in either session"))

    summary = "%s (mode %s): %d ports, %d figures compared (rise and fall apart)" % (
        level, mode, len(set(routed) | set(model)), count)
    if largest:
        summary += ", largest difference %+.2f ps at %s %s %s" % (largest[5], largest[1], largest[6], largest[2])
    if over_ports:
        summary += ", %d ports over %.1f ps" % (len(over_ports), tolerance)
    if missing_ports:
        summary += ", %d ports with a figure on one side only" % len(missing_ports)
    untimed_ports = sum(len(ports) for ports in untimed.values())
    if untimed_ports:
        summary += ", %d ports timed in neither session" % untimed_ports
    return summary, passed


lines = [
    "Timing views against the routed levels at %s. Figures in ps from the clock edge at the level's clock port:" % corner,
    "setup and hold are the latest and earliest arrival at an input that meet the check, output max and min the",
    "clock-to-output times. diff is view minus routed, tolerance %.1f ps." % tolerance,
    "",
    row(*HEADING),
]
summaries = []
verdict = True
for level in levels:
    summary, passed = check(level, lines)
    summaries.append(summary)
    verdict = verdict and passed
lines.append("")
lines.extend(summaries)
lines.append("view check: %s" % ("PASS" if verdict else "FAIL"))
(results / "report.txt").write_text("\n".join(lines) + "\n")
print("\n".join(summaries))
print("view check: %s (%s)" % ("PASS" if verdict else "FAIL", results / "report.txt"))
sys.exit(0 if verdict else 1)
