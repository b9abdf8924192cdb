#!/usr/bin/env python3
# Scan chains of a placed netlist

import argparse
import json
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_DECL = re.compile(r"^module (\w+) \(([^)]*)\);\s*\n\s*output ([^;]+);", re.MULTILINE)

FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_")
# Spare flops (release 1.3) stay out of the chains, with every input on their island's low tie net.
SPARE_FLOP = re.compile(r"^spare_(\d+)_dff\d+$")
BUFFER = re.compile(r"(BUFx\w+|HB\dxp\d+)_ASAP7_75t_")
INVERTER = re.compile(r"INVx\w+_ASAP7_75t_")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = {}
        self.drivers = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        while self.take() != ";":
            pass
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                for left, right in zip(target, source):
                    module.assigns[left] = right
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        token = self.peek()
        if "'" in token:
            self.take()
            width = int(token.split("'")[0])
            return ["const"] * width
        name = self.name()
        if self.peek() == "[" and not name.endswith("]"):
            self.take()
            index = self.take()
            if self.peek() == ":":
                raise SyntaxError(f"part select of {name} is not handled")
            self.take("]")
            return [f"{name}[{index}]"]
        return module.bits(name)

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            raise SyntaxError(f"parameters on {cell} are not handled")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def output_pins(model_text):
    outputs = {}
    for cell, _, names in OUTPUT_DECL.findall(model_text):
        outputs[cell] = {name.strip() for name in names.split(",")}
    return outputs


class Design:
    def __init__(self, modules, outputs, top):
        self.modules = modules
        self.outputs = outputs
        self.top = modules[top]

    def drivers(self, module):
        if module.drivers is not None:
            return module.drivers
        module.drivers = {}
        for instance in module.instances:
            cell, _, pins = instance
            child = self.modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    driving = child.ports.get(pin) == "output"
                else:
                    driving = pin in self.outputs.get(cell, ())
                if driving:
                    for position, bit in enumerate(bits):
                        module.drivers[bit] = (instance, pin, position)
        return module.drivers

    def flop_count(self, module):
        count = 0
        for cell, name, _ in module.instances:
            if FLOP.match(cell) and not SPARE_FLOP.match(name):
                count += 1
            elif cell in self.modules:
                count += self.flop_count(self.modules[cell])
        return count

    def trace(self, net):
        # walk from a scan output back to the scan input that feeds it
        module, path = self.top, []
        flops, inversions = [], 0
        seen = set()
        while True:
            key = (tuple(entry[1][1] for entry in path), net)
            if key in seen:
                return None, flops, inversions, f"loop at {net}"
            seen.add(key)
            if net in module.assigns:
                net = module.assigns[net]
                continue
            base = net.split("[")[0]
            if module.ports.get(base) == "input":
                if not path:
                    return net, flops, inversions, None
                module, (cell, name, pins) = path.pop()
                index = self.modules[cell].bits(base).index(net)
                net = pins[base][index]
                continue
            driver = self.drivers(module).get(net)
            if driver is None:
                return None, flops, inversions, f"undriven net {net}"
            (cell, name, pins), pin, position = driver
            where = ".".join([n for _, (_, n, _) in path] + [name])
            if cell in self.modules:
                path.append((module, (cell, name, pins)))
                module = self.modules[cell]
                net = module.bits(pin)[position]
            elif FLOP.match(cell):
                flops.append(where)
                net = pins["SI"][0]
            elif BUFFER.match(cell):
                net = pins["A"][0]
            elif INVERTER.match(cell):
                inversions += 1
                net = pins["A"][0]
            else:
                return None, flops, inversions, f"reaches {cell} {where} pin {pin}"


def testbench_header(level, chains):
    lines = [f"// {level} scan chains, generated\n"]
    lines.append(f"localparam int CHAINS = {len(chains)};\n")
    lines.append(f"localparam int LONGEST = {max(max(c['length'] for c in chains), 1)};\n")
    lines.append(f"localparam string LEVEL = \"{level}\";\n\n")
    lines.append("function automatic int expected_length(int chain);\n  case (chain)\n")
    for chain in chains:
        lines.append(f"    {chain['chain']}: return {chain['length']};\n")
    lines.append("    default: return -1;\n  endcase\nendfunction\n\n")
    lines.append("function automatic bit expected_inversion(int chain);\n  case (chain)\n")
    for chain in chains:
        lines.append(f"    {chain['chain']}: return {chain['inverting']};\n")
    lines.append("    default: return 0;\n  endcase\nendfunction\n")
    return "".join(lines)


def testbench_instance(top, ties):
    connections = [f"    .{port}({value})" for port, value in ties]
    return f"// design in shift, generated\n{top} dut (\n" + ",\n".join(connections) + "\n);\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="cell models, for their output pins")
    parser.add_argument("--json", required=True)
    parser.add_argument("--header", required=True, help="chain table for the testbench")
    parser.add_argument("--instance", required=True, help="design instance for the testbench")
    parser.add_argument("--chains", type=int, required=True, help="number of chains the plan gives")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # read the netlists
    modules = {}
    for path in args.netlists:
        modules.update(Parser(pathlib.Path(path).read_text()).modules())
    outputs = output_pins(pathlib.Path(args.models).read_text())
    design = Design(modules, outputs, args.top)
    top = design.top
    scan_in = top.bits("scan_in")
    scan_out = top.bits("scan_out")
    failures = []
    if len(scan_out) != args.chains or len(scan_in) != args.chains:
        failures.append(f"{len(scan_in)} scan inputs and {len(scan_out)} outputs, where the plan has {args.chains}")

    # trace every chain
    chains = []
    covered = {}
    for output in sorted(scan_out, key=lambda bit: int(bit.split("[")[1][:-1])):
        index = int(output.split("[")[1][:-1])
        start, flops, inversions, fault = design.trace(output)
        entry = {"chain": index, "length": len(flops), "inverting": (len(flops) + inversions) % 2,
                 "inverters": inversions, "first": flops[-1] if flops else "", "last": flops[0] if flops else ""}
        if fault is None and start != f"scan_in[{index}]":
            fault = f"starts at {start}"
        if fault is not None:
            entry["length"] = -1
            entry["fault"] = fault
            failures.append(f"chain {index} {fault}")
        entry["flops"] = flops[::-1]
        for flop in flops:
            covered[flop] = covered.get(flop, 0) + 1
        chains.append(entry)
        state = "inverting" if entry["inverting"] else "not inverting"
        note = f", BROKEN: {fault}" if fault else ""
        print(f"trace: chain {index}: {len(flops)} flops, {state}{note}")

    # check the spare flops: tied and on no chain
    spares = [(name, pins) for cell, name, pins in top.instances if FLOP.match(cell) and SPARE_FLOP.match(name)]
    for name, pins in spares:
        tie = f"spare_{SPARE_FLOP.match(name).group(1)}_lo"
        untied = [pin for pin in ("CLK", "D", "SE", "SI") if pins.get(pin) != [tie]]
        if untied:
            failures.append(f"spare flop {name} has {', '.join(untied)} off its tie net {tie}")
        if name in covered:
            failures.append(f"spare flop {name} is on a chain")
    if spares:
        print(f"trace: {len(spares)} spare flops, tied and out of the chains")

    # compare with the flops of the netlist
    total = design.flop_count(top)
    shared = [flop for flop, count in covered.items() if count > 1]
    print(f"trace: {len(covered)} of {total} scan flops on a chain")
    if len(covered) != total:
        failures.append(f"{total - len(covered)} scan flops on no chain")
    if shared:
        failures.append(f"{len(shared)} scan flops on more than one chain, such as {shared[0]}")

    # tie the inputs for shift
    ties = []
    for port, kind in top.ports.items():
        width = len(top.bits(port))
        if port in ("scan_in", "scan_out"):
            ties.append((port, port))
        elif kind == "input":
            value = {"clk": "shift_clock" if args.level == "lane" else "1'b0",
                     "scan_clk": "shift_clock", "scan_en": "1'b1", "scan_mode": "1'b1",
                     "rst_n": "1'b1"}.get(port, f"{width}'d0")
            ties.append((port, value))

    pathlib.Path(args.json).write_text(json.dumps({"level": args.level, "failures": failures,
                                                   "flops": total, "chains": chains}, indent=1))
    pathlib.Path(args.header).write_text(testbench_header(args.level, chains))
    pathlib.Path(args.instance).write_text(testbench_instance(args.top, ties))
    for failure in failures:
        print(f"trace: FAILED: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
