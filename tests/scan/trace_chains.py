"""Trace the scan chains of a netlist against the stitched order."""

import re
import sys
from collections import defaultdict

CHAINS = 16

CLOCK_GATE = """module {master} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def identifier(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return token


def read_directions(paths):
    outputs = defaultdict(set)
    defined = set()
    for path in paths:
        module = None
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    defined.add(module)
                    continue
                match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line)
                if match and module:
                    outputs[module].add(match.group(1))
    return defined, outputs


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    body = text[text.index(");") + 2:]
    masters = {}
    pins = {}
    aliases = {}
    net_name = r"\\\S+\s|[\w$]+(?:\[\d+\])?"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[identifier(left)] = identifier(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, connections = match.groups()
        name = identifier(name)
        masters[name] = master
        pins[name] = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(" + net_name + r")?\s*\)", connections + " "):
            if net:
                pins[name][pin] = identifier(net)
    return masters, pins, aliases


def read_order(path):
    chains = defaultdict(list)
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, name = line.rstrip("\n").split(" ", 2)
            chains[int(chain)].append(name.replace("\\", ""))
    return chains


def main():
    netlist, order, models, header, stubs = sys.argv[1:6]
    defined, outputs = read_directions(models.split(","))
    masters, pins, aliases = read_netlist(netlist)
    chains = read_order(order)

    # Liberty gives no function for the clock gate, and none at all for the
    # physical cells, so they are modelled here
    with open(stubs, "w") as stub_file:
        stub_file.write("// Clock gate and physical cell models, written by tests/scan/trace_chains.py\n")
        for master in sorted(set(masters.values()) - defined):
            if master.startswith("ICG"):
                stub_file.write(CLOCK_GATE.format(master=master))
                outputs[master].add("GCLK")
            elif not master.startswith("fakeram"):
                stub_file.write(f"module {master}; endmodule\n")

    drivers = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in outputs.get(masters[name], ()):
                drivers[net] = (name, pin)

    flops = [name for name, master in masters.items() if master.startswith("SDFH")]
    listed = sum(len(names) for names in chains.values())
    problems = []
    if listed != len(flops):
        problems.append(f"the order lists {listed} flops and the netlist holds {len(flops)}")

    # Walk back from each scan input through buffers and inverters
    def walk(net, chain):
        inversions = 0
        seen = 0
        while True:
            net = aliases.get(net, net)
            if net == f"scan_in[{chain}]":
                return None, inversions
            if net not in drivers:
                return f"undriven net {net}", inversions
            name, pin = drivers[net]
            master = masters[name]
            if master.startswith("SDFH") and pin == "QN":
                return name, inversions
            if re.match(r"(BUF|HB)", master):
                net = pins[name]["A"]
            elif master.startswith("INV"):
                net = pins[name]["A"]
                inversions += 1
            else:
                return f"{name} ({master})", inversions
            seen += 1
            if seen > 1000:
                return f"a loop through {name}", inversions

    lengths = []
    parities = []
    for chain in range(CHAINS):
        names = chains.get(chain, [])
        inversions = 0
        expected = [None] + names
        sinks = [(name, pins.get(name, {}).get("SI")) for name in names]
        sinks.append((f"scan_out[{chain}]", f"scan_out[{chain}]"))
        for (sink, net), previous in zip(sinks, expected):
            if net is None:
                problems.append(f"chain {chain}: {sink} has no SI")
                continue
            found, count = walk(net, chain)
            inversions += count
            if found != previous:
                problems.append(f"chain {chain}: {sink} follows {found or 'scan_in'}, "
                                f"not {previous or 'scan_in'}")
        # Every SDFH inverts, as do the inverters between them
        inversions += len(names)
        lengths.append(len(names))
        parities.append(inversions % 2)

    with open(header, "w") as header_file:
        header_file.write("// Chain lengths and inversions, written by tests/scan/trace_chains.py\n")
        header_file.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
        header_file.write("localparam bit [15:0] CHAIN_INVERTS = 16'b%s;\n"
                          % "".join(str(parity) for parity in reversed(parities)))
        header_file.write("function automatic int chain_length(input int chain);\n")
        header_file.write("  case (chain)\n")
        for chain, length in enumerate(lengths):
            header_file.write(f"    {chain}: return {length};\n")
        header_file.write("    default: return 0;\n  endcase\nendfunction\n")

    for problem in problems[:20]:
        print(f"trace: {problem}")
    if len(problems) > 20:
        print(f"trace: {len(problems) - 20} more")
    print(f"trace: {len(flops)} scan flops, {listed} in the order, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
