#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$")
INVERTER = re.compile(r"^(INV|CKINVDC)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.masters = {}
        self.spans = {}
        self.alias = {}

    # Expand a declared name into bit names, most significant first
    def bits(self, name):
        if name not in self.width:
            return [name]
        msb, lsb = self.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def net(self, bit):
        root = bit
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(bit, bit) != root:
            self.alias[bit], bit = root, self.alias[bit]
        return root

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            self.alias[left] = right


class Parser:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.tokens = []
        end = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != end:
                raise NetlistError(f"{path}:{self.line(end)}: cannot read '{self.text[end:end + 20]}'")
            end = match.end()
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "escaped":
                kind = "name"
            self.tokens.append((kind, match.group(), match.start(), match.end()))
        if end != len(self.text):
            raise NetlistError(f"{path}:{self.line(end)}: cannot read '{self.text[end:end + 20]}'")
        self.position = 0

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", len(self.text), len(self.text))

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise NetlistError(f"{self.path}:{self.line(token[2])}: expected {value or 'more text'}, found '{token[1]}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            raise NetlistError(f"{self.path}:{self.line(token[2])}: expected a name, found '{token[1]}'")
        return token[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            module = self.module()
            found[module.name] = module
        if not found:
            raise NetlistError(f"{self.path} holds no module")
        return found

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.skip_group()
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in DECLARATIONS:
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()[1]
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.name()
            if width:
                module.width[name] = width
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    # Read a connection as a list of bit names, most significant first
    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "number":
            self.take()
            return [f"const:{token[1]}"]
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            module.join(target, source)

    def instance(self, module):
        master = self.name()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.name()
        self.take("(")
        pins = {}
        spans = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            start = self.peek()[2]
            bits = self.expression(module) if self.peek()[1] != ")" else []
            end = self.tokens[self.position - 1][3]
            self.take(")")
            if pin in pins:
                raise NetlistError(f"{self.path}:{self.line(start)}: pin {pin} of {name} is connected twice")
            pins[pin] = bits
            spans[pin] = (start, end)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        module.instances[name] = pins
        module.masters[name] = master
        module.spans[name] = spans

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()[1]
            depth += value == "("
            depth -= value == ")"
            if depth == 0:
                return


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.length = 0
        self.inverting = False
        self.flops = []
        self.blocks = []
        self.complete = False

    def describe(self):
        text = f"chain {self.bit}: {self.length} flops, {'inverting' if self.inverting else 'not inverting'}"
        if self.blocks:
            text += ", through " + ", ".join(f"{name} chain {bit}" for name, bit in self.blocks)
        if not self.complete:
            text += ", incomplete"
        return text


class Design:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        for name, pins in module.instances.items():
            master = module.masters[name]
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    self.loads.setdefault(module.net(bit), []).append((name, self.pin_bit(master, pin, len(bits), index)))

    # Name one bit of a block's pin the way its chains name it
    def pin_bit(self, master, pin, count, index):
        if master in self.blocks and pin in self.blocks[master].module.width:
            msb, lsb = self.blocks[master].module.width[pin]
            step = -1 if msb >= lsb else 1
            if count != abs(msb - lsb) + 1:
                raise NetlistError(f"{pin} of {master} has {abs(msb - lsb) + 1} bits and {count} connections")
            return f"{pin}[{msb + step * index}]"
        return pin

    def port_bits(self, name):
        if name not in self.module.direction:
            raise NetlistError(f"port {name} is missing from {self.module.name}")
        return self.module.bits(name)

    # Follow buffers and inverters from a net to every scan load beyond them
    def scan_loads(self, net, inverted, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        for port, bit in self.outputs.get(net, []):
            found.append(("port", port, bit, inverted))
        for name, pin in self.loads.get(net, []):
            master = self.module.masters[name]
            if FLOP.match(master):
                if pin == "SI":
                    found.append(("flop", name, pin, inverted))
            elif master in self.blocks:
                if pin.startswith("scan_in["):
                    found.append(("block", name, pin, inverted))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = self.module.instances[name].get("Y", [])
                if output:
                    found += self.scan_loads(self.module.net(output[0]), inverted ^ bool(INVERTER.match(master)), seen)
        return found

    def trace(self):
        scan_in = self.port_bits("scan_in")
        scan_out = self.port_bits("scan_out")
        if len(scan_in) != len(scan_out):
            raise NetlistError(f"scan_in has {len(scan_in)} bits and scan_out {len(scan_out)}")
        self.outputs = {}
        for bit in scan_out:
            self.outputs.setdefault(self.module.net(bit), []).append(("scan_out", bit))

        chains = []
        used_flops = set()
        used_block_chains = set()
        problems = []
        for bit in reversed(scan_in):
            index = int(bit[bit.index("[") + 1:-1])
            chain = Chain(index)
            chains.append(chain)
            net = self.module.net(bit)
            where = f"port {bit}"
            while True:
                loads = self.scan_loads(net, False, set())
                if not loads:
                    problems.append(f"chain {index}: stops after {where}, whose net {net} has no scan load")
                    break
                if len(loads) > 1:
                    names = ", ".join(f"{kind} {name}/{pin}" for kind, name, pin, _ in loads[:4])
                    problems.append(f"chain {index}: forks after {where} into {names}")
                    break
                kind, name, pin, inverted = loads[0]
                chain.inverting ^= inverted
                if kind == "port":
                    if pin != f"scan_out[{index}]":
                        problems.append(f"chain {index}: ends at {pin}")
                    else:
                        chain.complete = True
                    break
                if kind == "flop":
                    if name in used_flops:
                        problems.append(f"chain {index}: reaches flop {name} a second time")
                        break
                    used_flops.add(name)
                    chain.flops.append(name)
                    chain.length += 1
                    chain.inverting ^= True
                    output = self.module.instances[name].get("QN", [])
                    if not output:
                        problems.append(f"chain {index}: flop {name} has no QN net")
                        break
                    net = self.module.net(output[0])
                    where = f"flop {name}"
                    continue
                master = self.module.masters[name]
                inner = self.blocks[master].chain_of(pin)
                key = (name, inner.bit)
                if key in used_block_chains:
                    problems.append(f"chain {index}: reaches {name} chain {inner.bit} a second time")
                    break
                used_block_chains.add(key)
                chain.blocks.append(key)
                chain.length += inner.length
                chain.inverting ^= inner.inverting
                out_pin = f"scan_out[{inner.bit}]"
                nets = [net for pin_bit, net in self.block_pins(name, "scan_out") if pin_bit == out_pin]
                if not nets:
                    problems.append(f"chain {index}: {name}/{out_pin} is not connected")
                    break
                net = self.module.net(nets[0])
                where = f"{name}/{out_pin}"
            if chain.length == 0 and not any(line.startswith(f"chain {index}:") for line in problems):
                problems.append(f"chain {index}: holds no flop")

        flops = [name for name, master in self.module.masters.items() if FLOP.match(master)]
        loose = [name for name in flops if name not in used_flops]
        if loose:
            problems.append(f"{len(loose)} of {len(flops)} scan flops are on no chain, such as {loose[0]}")
        for name, master in self.module.masters.items():
            if master in self.blocks:
                for inner in self.blocks[master].chains:
                    if (name, inner.bit) not in used_block_chains:
                        problems.append(f"chain {inner.bit} of {name} is on no chain of {self.module.name}")
        self.flop_count = len(flops)
        return sorted(chains, key=lambda chain: chain.bit), problems

    def block_pins(self, name, port):
        master = self.module.masters[name]
        bits = self.module.instances[name].get(port, [])
        return [(self.pin_bit(master, port, len(bits), index), bit) for index, bit in enumerate(bits)]


class Block:
    def __init__(self, module, chains):
        self.module = module
        self.chains = chains

    def chain_of(self, pin):
        bit = int(pin[pin.index("[") + 1:-1])
        for chain in self.chains:
            if chain.bit == bit:
                return chain
        raise NetlistError(f"{self.module.name} has no chain on {pin}")


def load(path, top):
    modules = Parser(path).modules()
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    return modules[top]


def trace_block(path, top, blocks):
    module = load(path, top)
    design = Design(module, blocks)
    chains, problems = design.trace()
    print(f"{top}: {len(module.instances)} instances, {design.flop_count} scan flops of its own, "
           f"{len(chains)} chains in {path}")
    return design, chains, problems


def write_chains(path, chains):
    with open(path, "w") as out:
        for chain in chains:
            out.write(f"{chain.bit} {chain.length} {int(chain.inverting)}\n")


def command_trace(arguments):
    blocks = {}
    failed = False
    for item in arguments.block:
        name, path = item.split("=", 1)
        design, chains, problems = trace_block(path, name, {})
        for chain in chains:
            print(f"  {name} {chain.describe()}")
        for line in problems:
            print(f"  ERROR {name} {line}")
        failed |= bool(problems)
        blocks[name] = Block(design.module, chains)

    design, chains, problems = trace_block(arguments.netlist, arguments.top, blocks)
    for chain in chains:
        print(f"  {chain.describe()}")
    for line in problems:
        print(f"  ERROR {line}")
    failed |= bool(problems)

    if arguments.order:
        with open(arguments.order, "w") as out:
            for chain in chains:
                out.write(f"chain {chain.bit} {chain.length}\n")
                for flop in chain.flops:
                    out.write(f"  {flop}\n")
                for name, bit in chain.blocks:
                    out.write(f"  {name} chain {bit}\n")
    if failed:
        print("trace: FAIL")
        return 1
    write_chains(arguments.chains, chains)
    print(f"trace: PASS, {len(chains)} chains written to {arguments.chains}")
    return 0


# Rewire one scan input of a chain to the net ahead of the flop before it,
# so that the chain skips that flop
def command_break(arguments):
    parser = Parser(arguments.netlist)
    module = parser.modules()[arguments.top]
    design = Design(module, {})
    chains, problems = design.trace()
    if problems:
        print(f"break: the netlist is broken already: {problems[0]}")
        return 1
    chain = next((chain for chain in chains if chain.bit == arguments.chain), None)
    if chain is None or chain.length < 3:
        print(f"break: chain {arguments.chain} is missing or too short")
        return 1
    position = chain.length // 2
    skipped = chain.flops[position - 1]
    rewired = chain.flops[position]
    source_start, source_end = module.spans[skipped]["SI"]
    target_start, target_end = module.spans[rewired]["SI"]
    text = parser.text
    broken = text[:target_start] + text[source_start:source_end] + " " + text[target_end:]
    Path(arguments.out).write_text(broken)
    print(f"break: chain {chain.bit}, SI of flop {position + 1} ({rewired}) now taken from the "
          f"scan input of flop {position} ({skipped}), so the chain skips that flop")
    return 0


# Copy the kit's cell models under the names of the netlist's threshold
# voltage, leaving out the cells that the project models itself and the
# primitives that every file repeats
def command_models(arguments):
    own = set()
    for path in arguments.own:
        own.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE))
    seen = set()
    block = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b[^\n]*\n", re.MULTILINE | re.DOTALL)
    with open(arguments.out, "w") as out:
        out.write(f"// Cell models renamed from {arguments.suffix_from} to {arguments.suffix_to}, "
                  f"written by scripts/scan_chains.py\n`timescale 1ns/10ps\n")
        for path in arguments.kit:
            text = Path(path).read_text().replace(arguments.suffix_from, arguments.suffix_to)
            text = re.sub(r"^`timescale.*$", "", text, flags=re.MULTILINE)
            for match in block.finditer(text):
                name = match.group(2)
                if name in own or name in seen:
                    continue
                seen.add(name)
                if match.group(1) == "module":
                    out.write("`celldefine\n" + match.group() + "`endcelldefine\n")
                else:
                    out.write(match.group())
    print(f"models: {len(seen)} cells and primitives written to {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("--top", required=True)
    trace.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a block that the top holds")
    trace.add_argument("--chains", required=True)
    trace.add_argument("--order")

    broken = commands.add_parser("break")
    broken.add_argument("netlist")
    broken.add_argument("--top", required=True)
    broken.add_argument("--chain", type=int, default=1)
    broken.add_argument("--out", required=True)

    models = commands.add_parser("models")
    models.add_argument("kit", nargs="+")
    models.add_argument("--own", action="append", default=[])
    models.add_argument("--suffix-from", default="_ASAP7_75t_R")
    models.add_argument("--suffix-to", default="_ASAP7_75t_L")
    models.add_argument("--out", required=True)

    arguments = parser.parse_args()
    action = {"trace": command_trace, "break": command_break, "models": command_models}[arguments.command]
    try:
        return action(arguments)
    except (NetlistError, OSError, ValueError) as error:
        print(f"{arguments.command}: ERROR {error}")
        print(f"{arguments.command}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
