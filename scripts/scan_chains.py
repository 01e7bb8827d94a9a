#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write a shift testbench for them."""

import argparse
import re
import sys
from collections import defaultdict

CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MARGIN = 100


class Netlist:
    def __init__(self, path, top):
        self.top = top
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.aliases = {}
        self.outputs = defaultdict(dict)
        self.buses = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = re.search(r"\bmodule\s+" + re.escape(self.top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not body:
            raise SystemExit(f"scan_chains: {path} has no module {self.top}")
        for statement in split_statements(body.group(1)):
            self.statement(statement, path)

    def statement(self, statement, path):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            width, names = declaration(words[1])
            for name in names:
                for bit in bits(name, width):
                    self.ports[bit] = keyword
                if width is not None:
                    self.buses[name] = bits(name, width)
            return
        if keyword in ("wire", "reg", "tri", "supply0", "supply1") or statement.startswith("("):
            return
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not match:
                raise SystemExit(f"scan_chains: unread assignment in {path}: {statement[:80]}")
            left = expand(match.group(1), self)
            right = expand(match.group(2), self)
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise SystemExit(f"scan_chains: unread statement in {path}: {statement[:80]}")
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", connections):
            pins[pin] = expand(net, self) if net else []
        self.instances[name] = (master, pins)

    def finish(self, directions):
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                output = pin in CELL_OUTPUTS
                if master in directions:
                    output = False
                for index, net in enumerate(reversed(nets)):
                    key = pin if len(nets) == 1 and master not in directions else f"{pin}[{index}]"
                    if master in directions:
                        output = directions[master].get(key, directions[master].get(pin)) == "output"
                    if net is None:
                        continue
                    net = self.resolve(net)
                    (self.drivers if output else self.loads)[net].append((name, key))
                    if output:
                        self.outputs[name][key] = net
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[self.resolve(port)].append(("", port))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def port_net(self, port):
        return self.resolve(port)


def split_statements(text):
    statements = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return statements


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def declaration(text):
    match = re.match(r"\s*(?:wire\s+|reg\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", text, re.S)
    width = (int(match.group(2)), int(match.group(3))) if match.group(1) else None
    names = [unescape(name) for name in re.split(r"\s*,\s*", match.group(4).strip()) if name]
    return width, names


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def expand(text, netlist):
    """Nets of a connection, most significant first; None for a constant bit."""
    text = text.strip()
    if text.startswith("{"):
        nets = []
        for part in split_concat(text[1:-1]):
            nets.extend(expand(part, netlist))
        return nets
    constant = re.fullmatch(r"(\d+)'[bBhHdD]([0-9a-fA-FxXzZ_]+)", text)
    if constant:
        return [None] * int(constant.group(1))
    if text.startswith("\\"):
        return [unescape(text)]
    select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", text)
    if select:
        return bits(select.group(1), (int(select.group(2)), int(select.group(3))))
    single = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*\]", text)
    if single:
        return [f"{single.group(1)}[{single.group(2)}]"]
    if re.fullmatch(r"[A-Za-z_][\w$]*", text):
        return netlist.buses.get(text, [text])
    raise SystemExit(f"scan_chains: connection not read: {text[:80]}")


def split_concat(text):
    parts = []
    depth = 0
    current = ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end] + " "
            index = end
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
        index += 1
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def is_repeater(master):
    kind = re.match(r"sg13g2_(buf|inv|dlygate\w*)_", master)
    return kind.group(1) if kind else None


def chain_sinks(netlist, net, inverted, seen):
    """Chain elements on a net, seen through buffers and inverters."""
    found = []
    for instance, pin in netlist.loads.get(net, []):
        if instance == "":
            found.append(("port", pin, inverted))
            continue
        master, pins = netlist.instances[instance]
        repeater = is_repeater(master)
        if repeater and pin == "A":
            if instance in seen:
                continue
            seen.add(instance)
            output = "Y" if repeater == "inv" else "X"
            for next_net in pins.get(output, []):
                if next_net is not None:
                    found += chain_sinks(netlist, netlist.resolve(next_net), inverted ^ (repeater == "inv"), seen)
        elif pin == "SCD":
            found.append(("flop", instance, inverted))
        elif re.fullmatch(r"scan_in\[\d+\]", pin):
            found.append(("block", (instance, pin), inverted))
    return found


def trace(netlist, scan_in, blocks):
    """Follows one chain; returns (scan_out, flops, inverted, path) or raises."""
    sinks = chain_sinks(netlist, netlist.port_net(scan_in), False, set())
    length = 0
    path = []
    visited = set()
    while True:
        elements = [sink for sink in sinks if not (sink[0] == "port" and not sink[1].startswith("scan_out"))]
        if len(elements) != 1:
            names = ", ".join(str(sink[1]) for sink in elements) or "nothing"
            raise ChainError(f"{scan_in} forks or stops after {length} flops: next {names}")
        kind, element, inverted = elements[0]
        if kind == "port":
            return element, length, inverted, path
        if kind == "block":
            instance, pin = element
            master = netlist.instances[instance][0]
            if master not in blocks:
                raise ChainError(f"{scan_in} enters {instance} ({master}), whose netlist is not given")
            inner = blocks[master][pin]
            length += inner["length"]
            path.append(instance)
            out_pin = inner["scan_out"]
            net = netlist.outputs[instance].get(out_pin)
            if net is None:
                raise ChainError(f"{scan_in}: {instance}/{out_pin} drives nothing")
            sinks = [(k, e, i ^ inverted ^ inner["inverted"]) for k, e, i in chain_sinks(netlist, net, False, set())]
            continue
        if element in visited:
            raise ChainError(f"{scan_in} loops at {element}")
        visited.add(element)
        length += 1
        master, pins = netlist.instances[element]
        sinks = []
        for output, flip in (("Q", False), ("Q_N", True)):
            for net in pins.get(output, []):
                if net is not None:
                    sinks += [(k, e, i ^ inverted ^ flip) for k, e, i in chain_sinks(netlist, netlist.resolve(net), False, set())]


class ChainError(Exception):
    pass


def module_directions(path, top):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    directions = {}
    for statement in split_statements(header.group(1)):
        words = statement.split(None, 1)
        if words and words[0] in ("input", "output", "inout"):
            width, names = declaration(words[1])
            for name in names:
                directions[name] = words[0]
                for bit in bits(name, width):
                    directions[bit] = words[0]
    return directions


def pattern(chain, count):
    """Alternating bits, a one walking through growing gaps, then a 16-bit LFSR."""
    stream = [index % 2 for index in range(16)]
    for gap in range(1, 9):
        stream += [1] + [0] * gap
    state = 0xACE1 ^ (chain * 0x1F35)
    while len(stream) < count:
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        stream.append(state & 1)
    return stream[:count]


def bench(top, netlist, chains, path):
    longest = max(chain["length"] for chain in chains)
    cycles = longest + MARGIN
    inputs = [port for port in netlist.ports if netlist.ports[port] == "input"]
    outputs = [port for port in netlist.ports if netlist.ports[port] == "output"]
    vectors = defaultdict(int)
    for port in inputs + outputs:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        name = match.group(1) if match else port
        vectors[name] = max(vectors[name], int(match.group(2)) + 1 if match else 0)
    clock = "scan_clk" if "scan_clk" in vectors else "clk_core"
    held_high = {"scan_en", "test_mode", "rst_core_n", "rst_cfg_n", "rst_up_n"}
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    for name, width in sorted(vectors.items()):
        lines.append(f"  logic {f'[{width - 1}:0] ' if width else ''}{name};")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(vectors)))
    lines.append("  );")
    lines.append("")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int MARGIN = {MARGIN};")
    for index, chain in enumerate(chains):
        bits_text = "".join(str(bit) for bit in reversed(pattern(index, cycles)))
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{index} = {cycles}'b{bits_text};")
    lines.append("")
    lines.append("  int errors;")
    lines.append("  int checked;")
    lines.append("")
    lines.append(f"  always #20 {clock} = ~{clock};")
    lines.append("")
    lines.append("  initial begin")
    output_names = {re.sub(r"\[\d+\]$", "", port) for port in outputs}
    for name in sorted(vectors):
        if name in output_names:
            continue
        value = "'1" if name in held_high else "'0"
        lines.append(f"    {name} = {value};")
    lines.append("    errors = 0;")
    lines.append("    checked = 0;")
    lines.append(f"    @(negedge {clock});")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    for index, chain in enumerate(chains):
        lines.append(f"      {chain['scan_in']} = PATTERN_{index}[cycle];")
    lines.append(f"      @(posedge {clock});")
    lines.append(f"      @(negedge {clock});")
    for index, chain in enumerate(chains):
        length = chain["length"]
        flip = " ^ 1'b1" if chain["inverted"] else ""
        lines.append(f"      if (cycle + 1 >= {length} && cycle + 1 < {length} + MARGIN) begin")
        lines.append(f"        checked++;")
        lines.append(f"        if ({chain['scan_out']} !== (PATTERN_{index}[cycle + 1 - {length}]{flip})) begin")
        lines.append(f"          errors++;")
        lines.append(f"          if (errors <= 20) $error(\"chain {chain['scan_in']} to {chain['scan_out']}: shift %0d gave %b, expected %b\", "
                     f"cycle + 1, {chain['scan_out']}, PATTERN_{index}[cycle + 1 - {length}]{flip});")
        lines.append("        end")
        lines.append("      end")
    lines.append("    end")
    lines.append(f"    if (errors == 0 && checked == {len(chains)} * MARGIN) $display(\"SCAN PASS %0d chains, %0d bits checked\", {len(chains)}, checked);")
    lines.append("    else $error(\"SCAN FAIL %0d of %0d bits wrong\", errors, checked);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--chains", type=int, required=True, help="chains expected at this level")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST:CHAINS",
                        help="a partition's netlist, traced first and followed through its pins")
    parser.add_argument("--table", required=True)
    parser.add_argument("--bench", required=True)
    args = parser.parse_args()

    blocks = {}
    directions = {}
    for item in args.block:
        match = re.fullmatch(r"(\w+)=(.+):(\d+)", item)
        if not match:
            raise SystemExit(f"scan_chains: --block {item} is not MODULE=NETLIST:CHAINS")
        module, path, count = match.group(1), match.group(2), int(match.group(3))
        inner = Netlist(path, module)
        inner.finish({})
        directions[module] = module_directions(path, module)
        blocks[module] = {}
        for port in sorted(p for p in inner.ports if re.fullmatch(r"scan_in\[\d+\]", p)):
            scan_out, length, inverted, _ = trace(inner, port, {})
            blocks[module][port] = {"scan_out": scan_out, "length": length, "inverted": inverted}
        if len(blocks[module]) != count:
            raise SystemExit(f"scan_chains: {module} has {len(blocks[module])} chains, not {count}")

    netlist = Netlist(args.netlist, args.top)
    netlist.finish(directions)
    chains = []
    failures = []
    scan_inputs = sorted((p for p in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", p)),
                         key=lambda p: int(p[8:-1]))
    for port in scan_inputs:
        try:
            scan_out, length, inverted, path = trace(netlist, port, blocks)
        except ChainError as error:
            failures.append(str(error))
            continue
        if length == 0:
            failures.append(f"{port} reaches {scan_out} through no flop")
            continue
        chains.append({"scan_in": port, "scan_out": scan_out, "length": length,
                       "inverted": inverted, "through": "+".join(path) or args.top})

    with open(args.table, "w") as handle:
        handle.write("scan_in\tscan_out\tflops\tinverted\tthrough\n")
        for chain in chains:
            handle.write(f"{chain['scan_in']}\t{chain['scan_out']}\t{chain['length']}\t"
                         f"{int(chain['inverted'])}\t{chain['through']}\n")
    for chain in chains:
        print(f"scan_chains: {chain['scan_in']} to {chain['scan_out']}, {chain['length']} flops"
              f"{', inverted' if chain['inverted'] else ''}, through {chain['through']}")
    outs = [chain["scan_out"] for chain in chains]
    if len(set(outs)) != len(outs):
        failures.append("two chains end on one scan_out")
    if len(chains) != args.chains:
        failures.append(f"{len(chains)} chains traced, {args.chains} expected")
    for failure in failures:
        print(f"scan_chains: FAIL {failure}")
    if failures:
        sys.exit(1)
    bench(args.top, netlist, chains, args.bench)


if __name__ == "__main__":
    main()
