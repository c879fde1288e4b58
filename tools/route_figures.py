#!/usr/bin/env python3
"""Routability figures of a partition layout, side by side with a reference layout (revision B0's).

python3 tools/route_figures.py [--reference FOLDER | --reference-file FILE] [--write FILE] FOLDER...

Each FOLDER is a level's build folder (build/compact/input_scheduler). From its global-route log: the
overflow of the first routes, after the router's own iterations, and after repair (incremental route); the
gcell edges over the real capacity (the router reports edges over the adjusted capacity and whether all have
free tracks); from its detailed-route log the violations left; from the placement log the minimum feasible
density and the target. --write puts the first folder's figures into FILE (JSON), so that a build without the
reference layout can be judged against them with --reference-file. With a reference, each figure is judged against the reference folder's: the first
routes and after repair no worse, no edge over the real capacity, no detailed-route violation. A missing log
or a line that is not found fails.
"""
import argparse
import json
import re
import sys
from pathlib import Path

OVERFLOW = re.compile(r"Overflow(?: of the first routes)?: (\d+) tracks on (\d+) gcell edges")
ADJUSTED = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)$")
VIOLATIONS = re.compile(r"Number of violations = (\d+)")


class Missing(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text(errors="replace").splitlines()


def figures(folder):
    logs = Path(folder) / "logs"
    found = {}
    groute = read(logs / "8_groute.log")
    first = [line for line in groute if "Overflow of the first routes" in line]
    if not first:
        raise Missing(f"{logs}/8_groute.log has no first-route overflow")
    found["first_tracks"], found["first_edges"] = map(int, OVERFLOW.search(first[0]).groups())
    adjusted = [ADJUSTED.search(line) for line in groute if "GRT-9010" in line]
    adjusted = [match for match in adjusted if match]
    if len(adjusted) < 2:
        raise Missing(f"{logs}/8_groute.log has {len(adjusted)} of 2 final overflow lines (routing, after repair)")
    found["routed_edges"], found["routed_tracks"] = int(adjusted[0].group(1)), int(adjusted[0].group(2))
    found["repaired_edges"], found["repaired_tracks"] = int(adjusted[-1].group(1)), int(adjusted[-1].group(2))
    found["over_real"] = sum(0 if "all have free tracks" in match.group(3) else 1 for match in adjusted)
    droute = read(logs / "9_droute.log")
    counts = [int(VIOLATIONS.search(line).group(1)) for line in droute if VIOLATIONS.search(line)]
    if not counts:
        raise Missing(f"{logs}/9_droute.log has no violation count")
    found["droute_violations"] = counts[-1]
    place = read(logs / "4_gplace.log")
    feasible = [line for line in place if "Minimum Feasible Density" in line]
    target = [line for line in place if "Placement target density" in line]
    if not feasible or not target:
        raise Missing(f"{logs}/4_gplace.log has no density lines")
    found["feasible_density"] = float(feasible[-1].split()[-4])
    found["target_density"] = float(target[0].split()[-1])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", help="the reference level's build folder")
    parser.add_argument("--reference-file", help="the reference's figures as written by --write")
    parser.add_argument("--write", help="write the first folder's figures to this file")
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    failed = False
    reference = None
    try:
        if arguments.reference:
            reference = figures(arguments.reference)
            print(f"reference {arguments.reference}: " + ", ".join(f"{k} {v}" for k, v in reference.items()))
        elif arguments.reference_file:
            path = Path(arguments.reference_file)
            if not path.is_file():
                raise Missing(f"{path} is missing")
            reference = json.loads(path.read_text())["figures"]
            print(f"reference {path}: " + ", ".join(f"{k} {v}" for k, v in reference.items()))
        if arguments.write:
            found = figures(arguments.folders[0])
            Path(arguments.write).write_text(json.dumps({
                "generated": "by tools/route_figures.py --write (make compact-b0-route-figures) from " + arguments.folders[0],
                "figures": found}, indent=1) + "\n")
        for folder in arguments.folders:
            found = figures(folder)
            print(f"{folder}: " + ", ".join(f"{k} {v}" for k, v in found.items()))
            if reference is None:
                continue
            judged = [
                ("first routes", found["first_tracks"] <= reference["first_tracks"],
                 f"{found['first_tracks']} tracks against {reference['first_tracks']}"),
                ("after repair", found["repaired_tracks"] <= reference["repaired_tracks"],
                 f"{found['repaired_tracks']} tracks against {reference['repaired_tracks']}"),
                ("edges over capacity", found["over_real"] == 0,
                 "none over the real capacity" if found["over_real"] == 0 else "an edge over the real capacity"),
                ("detailed route", found["droute_violations"] == 0, f"{found['droute_violations']} violations"),
            ]
            for name, ok, text in judged:
                print(f"  {'pass' if ok else 'FAIL'} {name}: {text}")
                failed |= not ok
    except Missing as error:
        print(f"FAIL {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
