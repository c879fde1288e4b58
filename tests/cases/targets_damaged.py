import hashlib
import json
import re
import shutil
from pathlib import Path

# Each target check gets one fault in a copy of its input. Where the input is not built yet, a small stand-in
# in the same format carries the fault instead.


def damage(inputs, folder):
    folder = Path(folder)
    damaged = dict(inputs)
    damaged["partition_def"] = partition_def(inputs["partition_def"], folder / "partition.def")
    damaged["top_def"] = top_def(inputs["top_def"], folder / "top.def")
    layouts = {"partition": damaged["partition_def"], "top": damaged["top_def"]}
    damaged["reports"] = {level: report(path, folder / level / "report.json", layouts[level])
                          for level, path in inputs["reports"].items()}
    damaged["flat"] = flat(inputs["flat"], folder / "flat")
    damaged["ir"] = ir(inputs["ir"], folder / "ir")
    damaged["chains"] = chains(inputs["chains"], folder / "scan_chains_all.txt")
    return damaged


def sections(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def every_cell_slvt(text):
    start, end = sections(text, "COMPONENTS")
    body = re.sub(r"(_ASAP7_75t_)(R|L) ", r"\1SL ", text[start:end])
    return text[:start] + body + text[end:]


def partition_def(source, target):
    if not Path(source).is_file():
        return source

    # SLVT everywhere; the memories removed, which leaves the core a third empty
    text = every_cell_slvt(Path(source).read_text())
    text = re.sub(r"\n\s*- \S+ (fakeram|fakeregfile)\S* [^;]*;", "", text)
    target.write_text(text)
    return target


def top_def(source, target):
    if not Path(source).is_file():
        return source
    text = every_cell_slvt(Path(source).read_text())

    # a square die
    width = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).group(1)
    text = re.sub(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", f"DIEAREA ( 0 0 ) ( {width} {width} )", text, count=1)

    # u_sched_1 moved 10 um south, onto u_sched_2
    def lowered(match):
        return f"{match.group(1)}( {match.group(2)} {int(match.group(3)) - 10000} )"
    text = re.sub(r"(- u_sched_1 input_scheduler \+ \w+ )\( (\d+) (\d+) \)", lowered, text, count=1)

    # a cell in the PLL halo, and an M6 wire across the PLL
    pll = re.search(r"- u_pll \S+ \+ \w+ \( (\d+) (\d+) \)", text)
    x, y = int(pll.group(1)), int(pll.group(2))
    text = re.sub(r"(\n\s*- (?!u_sched|u_pll)\S+ \S+ \+ (?:SOURCE \w+ \+ )?PLACED )\( \d+ \d+ \)",
                  lambda match: f"{match.group(1)}( {x - 2000} {y - 2000} )", text, count=1)
    start, end = sections(text, "NETS")
    routed = text.index("+ ROUTED", start)
    text = text[:routed] + f"+ ROUTED M6 ( {x - 1000} {y + 12000} ) ( {x + 31000} * )\n      NEW" + text[routed + 8:]

    # bus_out[0] and bus_out[1] pins swapped
    pins = {}
    for bit in (0, 1):
        pins[bit] = re.search(rf"- bus_out\[{bit}\] .*?\+ PLACED \( (\d+) (\d+) \)", text, re.S).group(1, 2)
    for bit, other in ((0, 1), (1, 0)):
        text = re.sub(rf"(- bus_out\[{bit}\] .*?\+ PLACED )\( \d+ \d+ \)",
                      lambda match: f"{match.group(1)}( X{pins[other][0]} {pins[other][1]} )", text, count=1, flags=re.S)
    text = text.replace("( X", "( ")

    # bus_out[7] taken from the second station onto the bus_in[7] net, past both stations
    text = text.replace(" ( PIN bus_out[7] )", "", 1)
    text = text.replace("( PIN bus_in[7] )", "( PIN bus_in[7] ) ( PIN bus_out[7] )", 1)
    target.write_text(text)
    return target


def report(source, target, layout):
    target.parent.mkdir(parents=True, exist_ok=True)
    if Path(source).is_file():
        content = json.loads(Path(source).read_text())
    else:
        content = {"figures": {"clock_latency_ns": 0.35}}
    content["figures"]["clock_skew_ns"] = 0.2
    # made from the damaged layout, so that only the skew is wrong
    if Path(layout).is_file():
        content["inputs"] = {str(layout): hashlib.sha256(Path(layout).read_bytes()).hexdigest()}
    target.write_text(json.dumps(content))
    return target


def flat(source, target):
    for run in ("func_slow", "func_fast", "shift_slow", "shift_fast"):
        summary = Path(source) / run / "summary.txt"
        (target / run).mkdir(parents=True, exist_ok=True)
        if summary.is_file():
            text = summary.read_text()
        else:
            text = "mean_arrival\tspine\t400.00\t1480\nmean_arrival\tu_sched_0\t400.00\t2262\n"
        # one partition clocked 100 ps after the spine
        text = re.sub(r"^(mean_arrival\tspine\t)([-\d.]+)",
                      lambda match: match.group(1) + match.group(2) + "\nmean_arrival\tu_sched_late\t"
                      f"{float(match.group(2)) + 100:.2f}\t1", text, count=1, flags=re.M)
        (target / run / "summary.txt").write_text(text)
    return target


def ir(source, target):
    target.mkdir(parents=True, exist_ok=True)
    header = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
    stand_ins = {"VDD_PLL": "u_pll,VDD_PLL,M8,134.0,160.0,0.680\n",
                 "VDD": "u_matcher._00001_,VDD,M1,134.0,200.0,0.680\n"}
    for net, row in stand_ins.items():
        name = f"{net}.voltage.csv"
        if (Path(source) / name).is_file():
            shutil.copy(Path(source) / name, target / name)
            lines = (target / name).read_text().splitlines(keepends=True)
            # every voltage 3% lower
            rows = [line.rsplit(",", 1) for line in lines[1:]]
            text = lines[0] + "".join(f"{head},{float(value) * 0.97:.6f}\n" for head, value in rows)
        else:
            text = header + row
        (target / name).write_text(text)
    return target


def chains(source, target):
    # the spine's flops all on its first chain
    if Path(source).is_file():
        lines = Path(source).read_text().splitlines()
    else:
        lines = ["port\tflops\tchain"] + [f"{k}\t566\tu_sched_{k // 4} chain {k % 4}" for k in range(32)]
        lines += [f"{k}\t365\tspine" for k in range(32, 36)]
    rows = [line.split("\t") for line in lines[1:] if line[:1].isdigit()]
    spine = [row for row in rows if row[2] == "spine"]
    total = sum(int(row[1]) for row in spine)
    for row in spine:
        row[1] = str(total if row is spine[0] else 0)
    target.write_text("\n".join([lines[0]] + ["\t".join(row) for row in rows]) + "\n")
    return target
