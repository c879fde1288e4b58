# usage: chains.py NETLIST.v TOP CHAINS.svh [--cut CUT.v]
import re
import sys

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB", "INV"))


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for cell, name, body in instance_pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name] = (cell, dict(pin_pattern.findall(body)))
    # port to port assignments act as buffers
    for number, (target, source) in enumerate(assign_pattern.findall(text)):
        instances[f"assign{number}"] = ("BUF_ASSIGN", {"A": source, "Y": target})
    return text, instances


def next_stage(net, loads, instances, outputs):
    """Follows buffers and inverters from net to the one scan input or port it feeds."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append((None, net, inversions))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if is_scan_flop(cell) and pin == "SI":
                found.append((name, net, inversions))
            elif is_buffer(cell) and pin == "A" and "Y" in pins:
                stack.append((pins["Y"], inversions + cell.startswith("INV")))
    return found


def trace(instances):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    chain_count = 0
    while f"scan_in[{chain_count}]" in loads:
        chain_count += 1
    chains = []
    for chain in range(chain_count):
        output = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        order = []
        inversions = 0
        while True:
            found = next_stage(net, loads, instances, {output})
            if len(found) != 1:
                sys.exit(f"chain {chain}: after {len(order)} flops the path from {net} "
                         f"reaches {len(found)} scan inputs or ports, not one")
            name, _, extra = found[0]
            inversions += extra
            if name is None:
                break
            if name in order:
                sys.exit(f"chain {chain}: loop at {name}")
            order.append(name)
            inversions += 1
            net = instances[name][1]["QN"]
        chains.append((order, inversions % 2))
    return chains


def main():
    netlist, top, header = sys.argv[1:4]
    text, instances = read_netlist(netlist)
    chains = trace(instances)
    if not chains:
        sys.exit("no scan_in ports")

    lengths = [len(order) for order, _ in chains]
    on_chain = {name for order, _ in chains for name in order}
    flops = [name for name, (cell, _) in instances.items() if is_scan_flop(cell)]
    off_chain = [name for name in flops if name not in on_chain]
    for chain, (order, inverted) in enumerate(chains):
        print(f"chain {chain}: {len(order)} flops, {'inverting' if inverted else 'not inverting'}")
    print(f"balance: longest {max(lengths)}, shortest {min(lengths)}, difference {max(lengths) - min(lengths)}")
    print(f"scan flops {len(flops)}, on chains {len(on_chain)}")
    if off_chain:
        sys.exit(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")

    with open(header, "w") as out:
        out.write(f"`define SCAN_TOP {top}\n")
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(i) for _, i in chains)}}};\n")
        out.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")

    # open the first chain in its middle: the scan input of its middle flop floats
    if len(sys.argv) == 6 and sys.argv[4] == "--cut":
        victim = chains[0][0][len(chains[0][0]) // 2]
        start = text.index(f"{instances[victim][0]} {victim} ")
        end = text.index(");", start)
        body = re.sub(r"\.SI\s*\([^()]*\)", ".SI(scan_cut)", text[start:end], count=1)
        open(sys.argv[5], "w").write(text[:start] + body + text[end:])
        print(f"cut: chain 0 opened at {victim}")


main()
