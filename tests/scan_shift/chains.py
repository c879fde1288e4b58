# usage: chains.py --top TOP --clock PORT --header CHAINS.svh [--cut CHAIN CUT.v]
#                  [--locations LOCATIONS.svh --locate PATTERN ...] NETLIST.v [NETLIST.v ...]
import argparse
import re
import sys

module_pattern = re.compile(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule\b", re.M | re.S)
port_pattern = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]+)\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name, text, body):
        self.name = name
        self.text = text
        self.ports = {}
        for direction, msb, lsb, port in port_pattern.findall(body):
            self.ports[port] = (direction, msb, lsb)
        self.raw_instances = []
        for cell, instance, pins in instance_pattern.findall(body):
            if cell not in keywords:
                self.raw_instances.append((cell, instance, pins))
        self.assigns = assign_pattern.findall(body)

    def bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb == "":
            return [port]
        step = 1 if int(lsb) >= int(msb) else -1
        return [f"{port}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]

    def output_bits(self, port):
        if self.ports.get(port, ("",))[0] != "output":
            return set()
        return set(self.bits(port))


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB", "INV", "CKINV"))


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        for match in module_pattern.finditer(text):
            name = match.group(1)
            if name in modules:
                sys.exit(f"module {name} is defined twice")
            modules[name] = Module(name, match.group(0), match.group(2))
    for module in modules.values():
        connect(module, modules)
    return modules


def connect(module, modules):
    """Pins of every instance by bit; bus pins of a block are split with the block's own port widths."""
    module.instances = {}
    for cell, instance, body in module.raw_instances:
        pins = {}
        for pin, net in pin_pattern.findall(body):
            if cell in modules and pin in modules[cell].ports:
                bits = modules[cell].bits(pin)
                nets = [part.strip() for part in net.strip("{}").split(",")] if net.startswith("{") else [net]
                if len(nets) == 1 and len(bits) > 1:
                    nets = [f"{net}[{bit[len(pin) + 1:-1]}]" for bit in bits]
                if len(nets) != len(bits):
                    sys.exit(f"{module.name}: {instance} pin {pin} has {len(nets)} nets for {len(bits)} bits")
                pins.update(zip(bits, nets))
            else:
                pins[pin] = net
        module.instances[instance] = (cell, pins)
    # port to port assignments act as buffers
    for number, (target, source) in enumerate(module.assigns):
        module.instances[f"assign{number}"] = ("BUF_ASSIGN", {"A": source, "Y": target})
    module.loads = {}
    for name, (cell, pins) in module.instances.items():
        for pin, net in pins.items():
            module.loads.setdefault(net, []).append((name, pin))


def next_stages(module, modules, net, ends):
    """Follows buffers and inverters from net to the scan inputs, block scan inputs and end ports it feeds."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ends:
            found.append(("port", net, None, inversions))
        for name, pin in module.loads.get(net, []):
            cell, pins = module.instances[name]
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", name, pin, inversions))
            elif cell in modules and pin.startswith("scan_in["):
                found.append(("block", name, pin, inversions))
            elif is_buffer(cell) and pin == "A" and "Y" in pins:
                stack.append((pins["Y"], inversions + cell.startswith(("INV", "CKINV"))))
    return found


def walk(module, modules, net, ends, cache):
    """Flops from net to one of the end ports, as paths of instance names, with the parity at each flop's scan
    input, the parity at the end and the port."""
    flops = []
    input_parities = []
    seen = set()
    inversions = 0
    start = net
    while True:
        found = next_stages(module, modules, net, ends)
        if len(found) != 1:
            where = f"{module.name}: after {len(flops)} flops from {start}, {net}"
            raise ChainError(f"{where} reaches {len(found)} scan inputs or ports, not one")
        kind, name, pin, extra = found[0]
        inversions += extra
        if kind == "port":
            return flops, input_parities, inversions % 2, name
        cell, pins = module.instances[name]
        if kind == "flop":
            stage = [(name,)]
            stage_parities = [inversions % 2]
            inversions += 1
            net = pins["QN"]
        else:
            inner, inner_parities, parity, exit_port = through(modules[cell], modules, pin, cache)
            stage = [(name,) + path for path in inner]
            stage_parities = [(inversions + parity_in) % 2 for parity_in in inner_parities]
            inversions += parity
            net = pins[exit_port]
        if seen.intersection(stage):
            raise ChainError(f"{module.name}: loop at {'/'.join(stage[0])}")
        seen.update(stage)
        flops.extend(stage)
        input_parities.extend(stage_parities)


def through(module, modules, port, cache):
    """A block's chain from one of its scan inputs to whichever scan output it reaches, once a module."""
    key = (module.name, port)
    if key not in cache:
        cache[key] = walk(module, modules, port, module.output_bits("scan_out"), cache)
    return cache[key]


def scan_flops(module, modules, prefix=()):
    for name, (cell, _) in module.instances.items():
        if is_scan_flop(cell):
            yield prefix + (name,)
        elif cell in modules:
            yield from scan_flops(modules[cell], modules, prefix + (name,))


def trace(top, modules):
    cache = {}
    chains = []
    input_parities = []
    chain = 0
    while f"scan_in[{chain}]" in top.loads:
        output = f"scan_out[{chain}]"
        try:
            flops, chain_parities, parity, _ = walk(top, modules, f"scan_in[{chain}]", {output}, cache)
        except ChainError as error:
            sys.exit(f"chain {chain}: {error}")
        blocks = sorted({path[0] for path in flops if len(path) > 1})
        chains.append((flops, parity, blocks))
        input_parities.append(chain_parities)
        chain += 1
    return chains, input_parities


def register_name(path):
    """u_sched_0/g_port[0].u_intake.word[3] for the flop u_sched_0/\\g_port[0].u_intake.word[3]$_DFF_P_"""
    parts = [part.lstrip("\\") for part in path]
    parts[-1] = re.sub(r"\$_\w+_$", "", parts[-1])
    return "/".join(parts)


def write_locations(path, chains, input_parities, patterns):
    """Chain, position from scan_in (0 is the first flop) and parity at the scan input of every flop whose
    register name matches one of the patterns. False if a pattern matches none."""
    located = []
    for chain, (flops, _, _) in enumerate(chains):
        for position, flop in enumerate(flops):
            name = register_name(flop)
            if any(re.fullmatch(pattern, name) for pattern in patterns):
                located.append((name, chain, position, input_parities[chain][position]))
    found = True
    for pattern in patterns:
        count = sum(1 for name, _, _, _ in located if re.fullmatch(pattern, name))
        print(f"located {pattern}: {count} flops")
        if count == 0:
            print(f"FAIL: no flop on a chain matches {pattern}")
            found = False
    names = [name for name, _, _, _ in located]
    if len(set(names)) != len(names):
        print("FAIL: two located flops have the same register name")
        found = False

    def table(kind, name, values):
        rows = [", ".join(values[start:start + 8]) for start in range(0, len(values), 8)]
        body = ",\n    ".join(rows)
        return f"localparam {kind} {name} [LOCATED] = '{{\n    {body}\n}};\n"

    with open(path, "w") as out:
        out.write(f"localparam int LOCATED = {len(located)};\n")
        out.write(table("string", "LOCATED_NAME", [f'"{name}"' for name, _, _, _ in located]))
        out.write(table("int", "LOCATED_CHAIN", [str(chain) for _, chain, _, _ in located]))
        out.write(table("int", "LOCATED_POSITION", [str(position) for _, _, position, _ in located]))
        out.write(table("bit", "LOCATED_PARITY", [str(parity) for _, _, _, parity in located]))
    return found


def cut(modules, top, path):
    """Opens the scan input of the flop at path; every block on the way becomes a renamed copy of its module."""
    texts = {name: module.text for name, module in modules.items()}
    parent = top.name
    module = top
    for depth, instance in enumerate(path):
        cell = module.instances[instance][0]
        statement = re.compile(rf"^(\s*){re.escape(cell)}(\s+){re.escape(instance)}(\s*\()", re.M)
        found = statement.search(texts[parent])
        if not found:
            sys.exit(f"cut: no statement for {instance} in {parent}")
        if depth == len(path) - 1:
            end = texts[parent].index(");", found.end())
            body = re.sub(r"\.SI\s*\([^()]*\)", ".SI(scan_cut)", texts[parent][found.start():end], count=1)
            texts[parent] = texts[parent][:found.start()] + body + texts[parent][end:]
            break
        copy = f"{cell}_cut"
        texts[parent] = statement.sub(rf"\g<1>{copy}\g<2>{instance}\g<3>", texts[parent], count=1)
        texts[copy] = re.sub(rf"^(\s*module\s+){cell}\b", rf"\g<1>{copy}", modules[cell].text, count=1, flags=re.M)
        parent = copy
        module = modules[cell]
    return "\n\n".join(texts.values()) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--cut", nargs=2, metavar=("CHAIN", "CUT.v"))
    parser.add_argument("--locate", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--locations", metavar="LOCATIONS.svh")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()
    if bool(options.locate) != bool(options.locations):
        parser.error("--locate and --locations go together")

    modules = read_netlists(options.netlists)
    if options.top not in modules:
        sys.exit(f"no module {options.top} in {' '.join(options.netlists)}")
    top = modules[options.top]
    chains, input_parities = trace(top, modules)
    if not chains:
        sys.exit("no scan_in ports")

    # report
    lengths = [len(flops) for flops, _, _ in chains]
    for chain, (flops, parity, blocks) in enumerate(chains):
        where = f", through {' '.join(blocks)}" if blocks else ""
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}{where}")
    print(f"balance: longest {max(lengths)}, shortest {min(lengths)}, difference {max(lengths) - min(lengths)}")
    on_chain = [path for flops, _, _ in chains for path in flops]
    flops = list(scan_flops(top, modules))
    print(f"scan flops {len(flops)}, on chains {len(on_chain)}")
    failed = False
    if len(set(on_chain)) != len(on_chain):
        print("FAIL: a scan flop lies on two chains")
        failed = True
    off_chain = sorted(set(flops) - set(on_chain))
    if off_chain:
        print(f"FAIL: {len(off_chain)} scan flops on no chain, first {'/'.join(off_chain[0])}")
        failed = True

    # the scan flop has an inverted output only, so a chain of odd length must end in an inverter
    inverting = [str(chain) for chain, (_, parity, _) in enumerate(chains) if parity]
    if inverting:
        print(f"FAIL: chains {' '.join(inverting)} invert from scan_in to scan_out")
        failed = True

    with open(options.header, "w") as out:
        out.write(f"`define SCAN_TOP {options.top}\n")
        out.write(f"`define SCAN_CLOCK {options.clock}\n")
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(parity) for _, parity, _ in chains)}}};\n")
        out.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")

    # flops chosen by register name
    if options.locations and not write_locations(options.locations, chains, input_parities, options.locate):
        failed = True

    # open one chain at its middle flop
    if options.cut:
        chain, cut_netlist = int(options.cut[0]), options.cut[1]
        victim = chains[chain][0][len(chains[chain][0]) // 2]
        open(cut_netlist, "w").write(cut(modules, top, victim))
        print(f"cut: chain {chain} opened at {'/'.join(victim)}")

    if failed:
        sys.exit(1)


main()
