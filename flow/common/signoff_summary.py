"""One verdict line for each sign-off configuration, and each design's own-check summary.

usage: signoff_summary.py BUILD LOGS NAME:FOLDER ...        after make signoff: the verdict of NAME is read from
                                                           BUILD/FOLDER/signoff-NAME.log, the own checks' summary
                                                           of each design from LOGS/DESIGN.log and .status
       signoff_summary.py --release BUILD LOGS NAME ...    after make release: the verdict from LOGS/NAME.log

A configuration without a verdict line counts as failed; the exit status is 1 if a design's own checks failed or
could not run (make signoff) or if a configuration is not SIGNOFF PASS (make release).
"""
import pathlib
import sys

LANES = ["revision_a", "eco1", "112g", "b0", "compact"]


def verdict(log):
    if not log.is_file():
        return None, f"no log {log}"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.startswith("SIGNOFF ")]
    if not lines:
        return None, f"no verdict line in {log}"
    return lines[-1].split()[1], lines[-1]


def main(arguments):
    release = arguments[:1] == ["--release"]
    if release:
        arguments = arguments[1:]
    if len(arguments) < 3:
        sys.exit(__doc__)
    build, logs = pathlib.Path(arguments[0]), pathlib.Path(arguments[1])
    failed = False
    print("verdicts:")
    for entry in arguments[2:]:
        if release:
            name, log = entry, logs / f"{entry}.log"
        else:
            name, folder = entry.split(":")
            log = build / folder / f"signoff-{name}.log"
        word, line = verdict(log)
        print(f"  {name}: {line}")
        if word is None or (release and word != "PASS"):
            failed = True
    if not release:
        print("own checks:")
        for lane in LANES:
            log, status = logs / f"{lane}.log", logs / f"{lane}.status"
            summary = [line.strip() for line in log.read_text(errors="replace").splitlines()
                       if line.startswith("failed:")] if log.is_file() else []
            code = status.read_text().strip() if status.is_file() else "none"
            text = summary[-1] if summary else "no summary line: the build or the checks stopped, see the log"
            print(f"  {lane}: {text} (exit status {code}; {log})")
            if code != "0" or not summary:
                failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
