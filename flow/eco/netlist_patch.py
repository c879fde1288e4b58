# usage: netlist_patch.py --lef LEF ... --liberty LIB ... --released OLD.v --layout FINAL.v --patched NEW.v
#        --top TOP --prefix NAME --tcl PATCH.tcl --report PATCH.txt
# Writes the functional patch that turns the released netlist into the patched one. Synthesis restructures logic
# that the patch does not touch, so pins are compared by function: both netlists are simulated on the same random
# values at register outputs, ports and macro outputs, and a pin whose values differ has changed. The cones of the
# changed pins and of the new registers are copied from the patched netlist, down to register outputs, ports and
# nets that the released netlist has with the very same gates. Such a net is taken only where the routed netlist
# still has it with the same values, because the layout's repair may have moved an inverter across it.
import argparse
import gzip
import hashlib
import random
import re
import sys

module_pattern = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule\b", re.M | re.S)
declaration_pattern = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]+)?\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
constants = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}


def read_lefs(paths):
    """Pin directions of every macro, and which macros are blocks."""
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "CLASS" and macro and len(words) > 1 and words[1] == "BLOCK" and pin is None:
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions, blocks


class Netlist:
    def __init__(self, path, top, directions):
        text = open(path).read()
        found = None
        for match in module_pattern.finditer(text):
            if match.group(1) == top:
                found = match
        if not found:
            sys.exit(f"{path}: no module {top}")
        body = found.group(3)
        self.ports = {}
        for kind, msb, lsb, name in declaration_pattern.findall(body):
            if kind == "wire":
                continue
            if msb == "":
                self.ports[name] = kind
            else:
                step = 1 if int(lsb) >= int(msb) else -1
                for index in range(int(msb), int(lsb) + step, step):
                    self.ports[f"{name}[{index}]"] = kind
        self.instances = {}
        for master, name, pins in instance_pattern.findall(body):
            if master in keywords:
                continue
            if master not in directions:
                sys.exit(f"{path}: no LEF for {master} of {name}")
            connections = {}
            for pin, net in pin_pattern.findall(pins):
                if net.startswith("{"):
                    # a bus pin of a macro, most significant bit first
                    items = [item.strip() for item in net.strip("{}").split(",")]
                    bits = sorted((int(other[len(pin) + 1:-1]) for other in directions[master]
                                   if other.startswith(pin + "[")), reverse=True)
                    if len(bits) != len(items):
                        sys.exit(f"{path}: {name} pin {pin} has {len(items)} nets for {len(bits)} bits")
                    for bit, item in zip(bits, items):
                        connections[f"{pin}[{bit}]"] = item
                elif net:
                    connections[pin] = net
            self.instances[name] = (master, connections)
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # an assignment is a wire joined to another
        self.alias = {}
        for target, source in assign_pattern.findall(body):
            self.alias[target] = source
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def read_liberty(paths):
    """Boolean function of every output pin of the combinational cells, as a Python expression."""
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell[:cell.index(")")].strip().strip('"')
            for pin in re.split(r"\bpin\s*\(", cell)[1:]:
                pin_name = pin[:pin.index(")")].strip().strip('"')
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin)
                if direction and direction.group(1) == "output" and function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(name, {})[pin_name] = expression
    return functions


class Simulation:
    """Values of every net on random words at the cone leaves, the same leaf values in both netlists."""

    def __init__(self, netlist, functions, blocks, directions, width, seed):
        self.netlist = netlist
        self.functions = functions
        self.blocks = blocks
        self.directions = directions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}

    def leaf_value(self, key):
        # leaves take words of several biases, so that wide compares of many bits also see both outcomes
        generator = random.Random(f"{self.seed}/{key}")
        value = 0
        for part, ones in enumerate((0.5, 0.5, 0.1, 0.9, 0.02, 0.98, 0.5, 0.5)):
            for bit in range(self.width // 8):
                if generator.random() < ones:
                    value |= 1 << (part * (self.width // 8) + bit)
        return value

    def value(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in constants:
                self.values[current] = self.mask if constants[current] == "1" else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                sys.exit(f"net {current} has no driver")
            name, pin = driver
            if name == "port":
                self.values[current] = self.leaf_value(f"port/{current}")
                stack.pop()
                continue
            master, connections = self.netlist.instances[name]
            if is_sequential(master, self.blocks) or master not in self.functions:
                if not is_sequential(master, self.blocks):
                    sys.exit(f"{master} of {name} has no function in the Liberty files")
                self.values[current] = self.leaf_value(f"{name}/{pin}")
                stack.pop()
                continue
            inputs = {p: self.netlist.resolve(n) for p, n in connections.items()
                      if self.directions[master].get(p) == "INPUT"}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            expression = self.functions[master][pin]
            result = eval(expression, {"__builtins__": {}}, {p: self.values[n] for p, n in inputs.items()})
            self.values[current] = (self.mask if result == 1 and expression.strip() == "1" else result) & self.mask
            stack.pop()
        return self.values[net]


def is_sequential(master, blocks):
    return master in blocks or master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC"))


class Cones:
    """A signature for the logic behind each net, down to register outputs, ports, macro pins and constants."""

    def __init__(self, netlist, blocks, directions):
        self.netlist = netlist
        self.blocks = blocks
        self.directions = directions
        self.memo = {}

    def inputs(self, name):
        master, connections = self.netlist.instances[name]
        return sorted((pin, self.netlist.resolve(net)) for pin, net in connections.items()
                      if self.directions[master].get(pin) == "INPUT")

    def leaf(self, net):
        net = self.netlist.resolve(net)
        if net in constants:
            return ("constant", constants[net])
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "port":
            return ("port", net)
        master, _ = self.netlist.instances[name]
        if is_sequential(master, self.blocks):
            return ("output", name, pin)
        if master.startswith(("TIEHI", "TIELO")):
            return ("constant", "1" if master.startswith("TIEHI") else "0")
        return None

    def signature(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, _ = self.netlist.instances[name]
            inputs = self.inputs(name)
            waiting = [n for _, n in inputs if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = repr((master.rsplit("_", 1)[0], pin, [(p, self.memo[n]) for p, n in inputs]))
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def endpoints(netlist, blocks, directions):
    """(instance, pin) for every input pin of a register, clock gate or macro, and ("port", name) for outputs."""
    found = {}
    for name, (master, connections) in netlist.instances.items():
        if not is_sequential(master, blocks):
            continue
        for pin, net in connections.items():
            if directions[master].get(pin) == "INPUT":
                found[(name, pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            found[("port", port)] = port
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    directions, blocks = read_lefs(options.lef)
    released = Netlist(options.released, options.top, directions)
    patched = Netlist(options.patched, options.top, directions)
    if released.ports != patched.ports:
        sys.exit("the patch changes the ports, which an ECO on the released layout cannot take")
    released_cones = Cones(released, blocks, directions)
    patched_cones = Cones(patched, blocks, directions)
    functions = read_liberty(options.liberty)
    released_values = Simulation(released, functions, blocks, directions, 4096, 1)
    patched_values = Simulation(patched, functions, blocks, directions, 4096, 1)
    layout = Netlist(options.layout, options.top, directions)
    layout_values = Simulation(layout, functions, blocks, directions, 4096, 1)

    # nets of the released netlist by their gates
    existing = {}
    for net in released.driver:
        existing.setdefault(released_cones.signature(net), net)

    def reusable(net):
        """The routed netlist's net of the same gates and the same values, if there is one."""
        target = existing.get(patched_cones.signature(net))
        if target is None or target not in layout.driver:
            return None
        if layout_values.value(target) != patched_values.value(net):
            return None
        return target

    released_ends = endpoints(released, blocks, directions)
    patched_ends = endpoints(patched, blocks, directions)
    removed = sorted({name for name, _ in released_ends} - {name for name, _ in patched_ends} - {"port"})
    added = sorted({name for name, _ in patched_ends} - {name for name, _ in released_ends} - {"port"})
    changed = []
    for key, net in sorted(patched_ends.items()):
        if key[0] in added:
            continue
        if key not in released_ends:
            sys.exit(f"{key[0]}/{key[1]} is new on an instance that the released netlist has")
        if patched_values.value(net) != released_values.value(released_ends[key]):
            changed.append(key)
    if removed:
        sys.exit(f"the patch removes {len(removed)} registers or macros, first {removed[0]}; only additions are taken")

    # the cones to copy, from the changed pins and the new registers' inputs down to logic that exists already
    copied = {}
    order = []
    wanted = [patched_ends[key] for key in changed]
    for name in added:
        master, connections = patched.instances[name]
        for pin, net in connections.items():
            if directions[master].get(pin) == "INPUT" and pin != "CLK":
                wanted.append(net)
    reused = {}
    leaves = {}
    stack = [patched.resolve(net) for net in wanted]
    while stack:
        net = stack.pop()
        if net in reused or net in copied or net in leaves:
            continue
        leaf = patched_cones.leaf(net)
        if leaf is not None:
            # register and macro outputs, ports and constants are taken by instance pin, port name or value
            kind = leaf[0]
            if kind == "output" and leaf[1] in added:
                copied[net] = ("register", leaf[1], leaf[2])
            elif kind == "output":
                leaves[net] = f"output {{{leaf[1]}}} {leaf[2]}"
            elif kind == "port":
                leaves[net] = f"port {leaf[1]}"
            elif kind == "constant":
                leaves[net] = f"tie {leaf[1]}"
            else:
                sys.exit(f"patched netlist: net {net} has no driver")
            continue
        target = reusable(net)
        if target is not None:
            reused[net] = target
            continue
        name, pin = patched.driver[net]
        copied[net] = ("gate", name, pin)
        order.append(name)
        stack.extend(other for _, other in patched_cones.inputs(name))

    # names in the layout: copied gates and their nets get the prefix, registers keep their names
    gate_names = {name: f"{options.prefix}_g{number}" for number, name in enumerate(sorted(set(order)))}
    new_nets = {}
    spare_outputs = []

    def reference(net, output=False):
        net = patched.resolve(net)
        # a copied gate drives only new nets; an output that the patch does not use gets a net of its own
        if output and net not in copied:
            spare_outputs.append(f"{options.prefix}_unused{len(spare_outputs)}")
            return f"new {spare_outputs[-1]}"
        if net in constants:
            return f"tie {constants[net]}"
        if net in leaves:
            return leaves[net]
        if net in reused:
            return f"net {{{reused[net]}}}"
        if net not in new_nets:
            new_nets[net] = f"{options.prefix}_n{len(new_nets)}"
        return f"new {new_nets[net]}"

    lines = ["# generated by flow/eco/netlist_patch.py from the released and the patched netlist"]
    for name in added:
        master, connections = patched.instances[name]
        lines.append(f"eco_register {{{name}}} {master}")
    for name in sorted(set(order)):
        master, _ = patched.instances[name]
        lines.append(f"eco_gate {gate_names[name]} {master} {{{name}}}")
    for name in added:
        master, connections = patched.instances[name]
        for pin, net in sorted(connections.items()):
            if pin == "CLK":
                continue
            output = directions[master].get(pin) == "OUTPUT"
            lines.append(f"eco_connect {{{name}}} {pin} {reference(net, output)}")
    for name in sorted(set(order)):
        master, connections = patched.instances[name]
        for pin, net in sorted(connections.items()):
            output = directions[master].get(pin) == "OUTPUT"
            lines.append(f"eco_connect {gate_names[name]} {pin} {reference(net, output)}")
    for instance, pin in changed:
        net = patched_ends[(instance, pin)]
        if instance == "port":
            lines.append(f"eco_output {{{pin}}} {reference(net)}")
        else:
            lines.append(f"eco_connect {{{instance}}} {pin} {reference(net)}")
    open(options.tcl, "w").write("\n".join(lines) + "\n")

    summary = [
        f"registers added: {len(added)}",
        *[f"  {name}" for name in added],
        f"pins whose logic changed: {len(changed)}",
        *[f"  {instance}/{pin}" for instance, pin in changed],
        f"gates copied from the patched netlist: {len(set(order))}",
        f"nets of the released netlist reused: {len(set(reused.values()))}",
    ]
    open(options.report, "w").write("\n".join(summary) + "\n")
    print("\n".join(summary))


main()
