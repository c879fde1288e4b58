#!/usr/bin/env python3
import argparse
import sys

REGISTER_PS = 0.5
MEAN_PS = 0.1
SHOWN = 10


def read_arrivals(path):
    corner = reference = None
    arrivals = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "reference" and len(fields) == 2:
                reference = fields[1]
            elif fields[0] == "register" and len(fields) == 3 and fields[1] not in arrivals \
                    and fields[2].replace(".", "", 1).lstrip("-").isdigit():
                arrivals[fields[1]] = float(fields[2])
            else:
                raise ValueError(f"{path}:{number}: unexpected line {line.strip()!r}")
    if corner is None or reference is None or not arrivals:
        raise ValueError(f"{path}: corner, reference or registers missing")
    if reference not in arrivals:
        raise ValueError(f"{path}: the reference {reference} is not among the registers")
    return corner, reference, arrivals


def mean(values):
    values = list(values)
    return sum(values) / len(values)


def compare(reference_path, layout_path, shift):
    corner, reference_pin, reference = read_arrivals(reference_path)
    layout_corner, layout_pin, layout = read_arrivals(layout_path)
    if layout_corner != corner:
        raise ValueError(f"{layout_path} is corner {layout_corner}, {reference_path} is {corner}")
    for pin, offset in shift.items():
        if pin not in layout:
            raise ValueError(f"no register {pin} to shift")
        layout[pin] += offset

    label = corner.upper()
    registers = []
    summary = []

    def result(lines, ok, text):
        lines.append((ok, f"{label} {'ok  ' if ok else 'FAIL'} {text}"))

    missing = sorted(set(reference) - set(layout))
    for pin in missing:
        result(registers, False, f"{pin} is missing from the layout")
    released = [pin for pin in reference if pin in layout]
    if not released:
        raise ValueError(f"{layout_path} has none of the registers of {reference_path}")
    differences = sorted(((layout[pin] - reference[pin], pin) for pin in released), key=lambda d: (-abs(d[0]), d[1]))
    for difference, pin in differences:
        if abs(difference) > REGISTER_PS:
            result(registers, False, f"{pin} {reference[pin]:.2f} -> {layout[pin]:.2f} ps ({difference:+.2f})")
    worst, worst_pin = differences[0]
    over = sum(abs(difference) > REGISTER_PS for difference, _ in differences)
    result(summary, not missing and not over,
           f"released registers: {len(released)} of {len(reference)}, {over} over {REGISTER_PS} ps, "
           f"worst {worst_pin} {worst:+.2f} ps")

    reference_mean = mean(reference.values())
    released_mean = mean(layout[pin] for pin in released)
    layout_mean = mean(layout.values())
    result(summary, abs(released_mean - reference_mean) <= MEAN_PS,
           f"mean of the released registers {reference_mean:.2f} -> {released_mean:.2f} ps "
           f"({released_mean - reference_mean:+.2f}, at most {MEAN_PS})")
    result(summary, abs(layout_mean - reference_mean) <= MEAN_PS,
           f"mean of all registers {reference_mean:.2f} -> {layout_mean:.2f} ps ({layout_mean - reference_mean:+.2f}, "
           f"{len(reference)} and {len(layout)} registers, at most {MEAN_PS})")
    result(summary, layout_pin == reference_pin,
           f"reference register {reference_pin} {reference[reference_pin]:.2f} ps -> {layout_pin} "
           f"{layout[layout_pin]:.2f} ps")

    earliest = min(reference.values())
    latest = max(reference.values())
    new = sorted(set(layout) - set(reference))
    if new:
        first = min(layout[pin] for pin in new)
        last = max(layout[pin] for pin in new)
        result(summary, earliest <= first and last <= latest,
               f"{len(new)} new registers {first:.2f} to {last:.2f} ps, released {earliest:.2f} to {latest:.2f} ps")
    summary.append((True, f"{label}      skew {latest - earliest:.2f} -> {max(layout.values()) - min(layout.values()):.2f} ps"))
    return registers, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("REFERENCE", "LAYOUT"))
    parser.add_argument("--shift", nargs=2, action="append", default=[], metavar=("PIN", "PS"))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    shift = {pin: float(offset) for pin, offset in args.shift}

    # every register line goes to the report, the worst few of each corner to the terminal
    report = []
    shown = []
    summaries = []
    failed = 0
    try:
        for reference_path, layout_path in args.pair:
            registers, summary = compare(reference_path, layout_path, shift)
            report += [text for _, text in registers]
            shown += [text for _, text in registers[:SHOWN]]
            if len(registers) > SHOWN:
                shown.append(f"{summary[0][1][:2]}      {len(registers) - SHOWN} more registers in {args.report}")
            summaries += [text for _, text in summary]
            failed += sum(not ok for ok, _ in registers + summary)
    except (OSError, ValueError) as error:
        summaries.append(f"FAIL {error}")
        failed += 1
    verdict = f"clock arrivals: {'PASS' if not failed else f'FAIL ({failed} lines)'}"
    with open(args.report, "w") as channel:
        channel.write("\n".join(report + summaries + [verdict]) + "\n")
    print("\n".join(shown + summaries + [verdict]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
