#!/usr/bin/env python3
# Scan chain trace

import argparse
import collections
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)x\w+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class TraceError(Exception):
    pass


def tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")
    for token in TOKEN.findall(text):
        if token.startswith("/*") or token.startswith("//"):
            continue
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.aliases = []


def read_range(stream, token):
    if token != "[":
        return None, token
    high = int(next(stream))
    if next(stream) != ":":
        raise TraceError("malformed range")
    low = int(next(stream))
    next(stream)
    return (high, low), next(stream)


def read_expression(stream, token, module):
    """Return the bits of one connection, most significant first, and the token after it."""
    if token == "{":
        bits = []
        token = next(stream)
        while token != "}":
            part, token = read_expression(stream, token, module)
            bits.extend(part)
            if token == ",":
                token = next(stream)
        return bits, next(stream)
    if token in (")", ","):
        return [], token
    if re.match(r"\d+'", token):
        width, value = token.split("'")
        digits = value[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10}[value[0].lower()])
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], next(stream)
    name = token
    token = next(stream)
    if token == "[":
        index = next(stream)
        if next(stream) != "]":
            raise TraceError(f"{module.name}: part select of {name} is not supported")
        return [f"{name}[{index}]"], next(stream)
    if name in module.buses:
        high, low = module.buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], token
    return [name], token


def read_netlist(path, modules):
    stream = tokens(path)
    for token in stream:
        if token != "module":
            raise TraceError(f"{path}: expected a module, found {token}")
        module = Module(next(stream))
        modules[module.name] = module
        while next(stream) != ";":
            pass
        for token in stream:
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                bounds, name = read_range(stream, next(stream))
                while True:
                    if bounds:
                        module.buses[name] = bounds
                    if token != "wire":
                        module.ports[name] = (token, bounds)
                    separator = next(stream)
                    if separator == ";":
                        break
                    name = next(stream)
            elif token == "assign":
                left, equals = read_expression(stream, next(stream), module)
                right, end = read_expression(stream, next(stream), module)
                if equals != "=" or end != ";" or len(left) != len(right):
                    raise TraceError(f"{path}: malformed assign in {module.name}")
                module.aliases.extend(zip(left, right))
            else:
                cell, name = token, next(stream)
                if next(stream) != "(":
                    raise TraceError(f"{path}: malformed instance {name} in {module.name}")
                pins = {}
                token = next(stream)
                while token != ")":
                    if token != ".":
                        raise TraceError(f"{path}: malformed connection on {name} in {module.name}")
                    pin = next(stream)
                    if next(stream) != "(":
                        raise TraceError(f"{path}: malformed connection {pin} on {name}")
                    bits, token = read_expression(stream, next(stream), module)
                    if token != ")":
                        raise TraceError(f"{path}: malformed connection {pin} on {name}")
                    pins[pin] = bits
                    token = next(stream)
                    if token == ",":
                        token = next(stream)
                if next(stream) != ";":
                    raise TraceError(f"{path}: missing semicolon after {name}")
                module.instances[name] = (cell, pins)
        else:
            raise TraceError(f"{path}: {module.name} has no endmodule")


def read_directions(paths):
    """Collect the output pins of every cell model."""
    outputs = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise TraceError(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            declared = re.findall(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))
            outputs[match.group(1)] = {name for direction, name in declared if direction == "output"}
    return outputs


class Level:
    """One module with its nets resolved, and the chains through it."""

    def __init__(self, module, modules, outputs):
        self.module = module
        self.modules = modules
        self.root = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            if cell in modules:
                child_outputs = {port for port, (direction, _) in modules[cell].ports.items() if direction == "output"}
            elif cell in outputs:
                child_outputs = outputs[cell]
            else:
                raise TraceError(f"{module.name}: cell {cell} of {name} has no model")
            for pin, bits in pins.items():
                for offset, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    table = self.drivers if pin in child_outputs else self.loads
                    table.setdefault(self.find(net), []).append((name, pin_bit))
        self.port_nets = {}
        for port, (direction, bounds) in module.ports.items():
            bits = [port] if bounds is None else [f"{port}[{bit}]" for bit in range(min(bounds), max(bounds) + 1)]
            for bit in bits:
                self.port_nets.setdefault(self.find(bit), []).append((direction, bit))
        self.clocks = {}

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.root[left] = right

    def pin_net(self, instance, pin):
        cell, pins = self.module.instances[instance]
        bits = pins.get(pin)
        if bits is None:
            bus, _, index = pin.rpartition("[")
            bits = pins.get(bus)
            if bits is None or not index.endswith("]"):
                return None
            position = len(bits) - 1 - int(index[:-1])
            bits = bits[position:position + 1]
        return self.find(bits[0]) if bits else None

    def cell(self, instance):
        return self.module.instances[instance][0]

    def source(self, net, through_gates):
        """Follow a net back through buffers and inverters to its port, or name the cell that stops the way."""
        inverted = False
        for _ in range(256):
            if net is None:
                return None, "an unconnected pin", inverted
            ports = [bit for direction, bit in self.port_nets.get(net, []) if direction == "input"]
            if ports:
                return ports[0], None, inverted
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, f"{len(drivers)} drivers on {net}", inverted
            instance, pin = drivers[0]
            cell = self.cell(instance)
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.pin_net(instance, "A")
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.pin_net(instance, "CLK")
            else:
                return None, f"{instance}/{pin} ({cell})", inverted
        return None, "a loop", inverted

    def clock(self, instance):
        net = self.pin_net(instance, "CLK")
        if net not in self.clocks:
            port, blocker, inverted = self.source(net, True)
            if port is None:
                raise TraceError(f"the clock of {instance} comes from {blocker}, not from a port")
            falling = inverted != self.cell(instance).startswith("SDFL")
            self.clocks[net] = ("~" if falling else "") + port
        return self.clocks[net]

    def endpoints(self, net):
        """Scan pins reached from a net through buffers and inverters, with the inversion on the way."""
        found = []
        seen = set()
        pending = [(net, False)]
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for direction, bit in self.port_nets.get(net, []):
                if direction == "output" and bit.startswith("scan_out["):
                    found.append(("out", None, bit, inverted))
            for instance, pin in self.loads.get(net, []):
                cell = self.cell(instance)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, pin, inverted))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("child", instance, pin, inverted))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = self.pin_net(instance, "Y")
                    if output is not None:
                        pending.append((output, inverted ^ bool(INVERTER.match(cell))))
        return found

    def chain(self, number, children):
        net, inverted = self.find(f"scan_in[{number}]"), False
        flops = []
        clocks = collections.Counter()
        visited = set()
        while True:
            found = self.endpoints(net)
            where = flops[-1] if flops else f"scan_in[{number}]"
            if not found:
                raise TraceError(f"chain {number} ends after {where} at {len(flops)} flops without reaching scan_out")
            if len(found) > 1:
                names = ", ".join(f"{name or 'port'}/{pin}" for _, name, pin, _ in found[:4])
                raise TraceError(f"chain {number} forks after {where} into {names}")
            kind, name, pin, path_inverted = found[0]
            inverted ^= path_inverted
            if (name, pin) in visited:
                raise TraceError(f"chain {number} loops back to {name}/{pin}")
            visited.add((name, pin))
            if kind == "out":
                if pin != f"scan_out[{number}]":
                    raise TraceError(f"chain {number} comes out at {pin}")
                return {"clocks": dict(clocks), "inverted": inverted, "flops": flops}
            if kind == "child":
                if pin != f"scan_in[{number}]":
                    raise TraceError(f"chain {number} enters {name} at {pin}")
                inner = children[self.cell(name)][number]
                for clock, count in inner["clocks"].items():
                    port, blocker, port_inverted = self.source(self.pin_net(name, clock.lstrip("~")), True)
                    if port is None:
                        raise TraceError(f"clock {clock} of {name} comes from {blocker}, not from a port")
                    clocks[("~" if clock.startswith("~") != port_inverted else "") + port] += count
                flops.extend(f"{name}/{flop}" for flop in inner["flops"])
                inverted ^= inner["inverted"]
                net = self.pin_net(name, f"scan_out[{number}]")
                if net is None:
                    raise TraceError(f"{name} has no scan_out[{number}] connection")
                continue
            clocks[self.clock(name)] += 1
            enable, blocker, enable_inverted = self.source(self.pin_net(name, "SE"), False)
            if enable != "scan_en" or enable_inverted:
                raise TraceError(f"SE of {name} comes from {blocker or enable}, not from scan_en")
            flops.append(name)
            inverted = not inverted
            net = self.pin_net(name, "QN")
            if net is None:
                raise TraceError(f"QN of {name} is not connected")

    def chains(self, children):
        bounds = self.module.ports.get("scan_in", (None, None))[1]
        if bounds is None or self.module.ports.get("scan_out", (None, None))[1] != bounds:
            raise TraceError(f"{self.module.name} has no scan_in and scan_out buses of one width")
        result = {number: self.chain(number, children) for number in range(min(bounds), max(bounds) + 1)}

        # every scan flop sits on exactly one chain
        chained = {flop for chain in result.values() for flop in chain["flops"]}
        loose = [name for name, (cell, _) in self.module.instances.items() if SCAN_FLOP.match(cell) and name not in chained]
        if loose:
            raise TraceError(f"{len(loose)} scan flops of {self.module.name} are on no chain, {loose[0]} first")
        return result


def trace(netlists, models, top):
    modules = {}
    for path in netlists:
        read_netlist(path, modules)
    if top not in modules:
        raise TraceError(f"no netlist holds {top}")
    outputs = read_directions(models)

    # trace the children first
    children = {}
    for name, (cell, _) in modules[top].instances.items():
        if cell in modules and cell not in children:
            print(f"trace: {cell} (for {name})", flush=True)
            children[cell] = Level(modules[cell], modules, outputs).chains({})
    print(f"trace: {top}", flush=True)
    return Level(modules[top], modules, outputs).chains(children)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--expect", nargs="*", default=[], help="CLOCK:CHAIN pairs")
    parser.add_argument("--reference", help="map of the stitched netlist to compare the flop order with")
    parser.add_argument("--map", required=True)
    parser.add_argument("--summary")
    arguments = parser.parse_args()

    failures = []
    try:
        chains = trace(arguments.netlist, arguments.models, arguments.top)
    except TraceError as error:
        print(f"trace: FAIL {error}")
        return 1
    except StopIteration:
        print("trace: FAIL a netlist ends in the middle of a statement")
        return 1

    # report
    for number, chain in chains.items():
        polarity = "inverted" if chain["inverted"] else "true"
        print(f"trace: chain {number:2d} on {','.join(sorted(chain['clocks']))}, {len(chain['flops'])} flops, {polarity}")
        if len(chain["clocks"]) > 1:
            mixed = ", ".join(f"{count} on {clock}" for clock, count in sorted(chain["clocks"].items()))
            failures.append(f"chain {number} mixes clocks: {mixed}")
        if not chain["flops"]:
            failures.append(f"chain {number} holds no flop")

    # compare the clocks with the settings
    for entry in arguments.expect:
        clock, _, number = entry.partition(":")
        chain = chains.get(int(number))
        if chain is None:
            failures.append(f"chain {number} is set up on {clock} but the netlist has no such chain")
        elif list(chain["clocks"]) != [clock]:
            failures.append(f"chain {number} is set up on {clock} but runs on {','.join(sorted(chain['clocks']))}")

    # compare the order with the stitched netlist
    if arguments.reference:
        try:
            with open(arguments.reference) as handle:
                reference = {int(number): chain for number, chain in json.load(handle).items()}
        except (OSError, ValueError) as error:
            print(f"trace: FAIL cannot read the reference map {arguments.reference}: {error}")
            return 1
        if sorted(reference) != sorted(chains):
            failures.append(f"the stitched netlist has chains {sorted(reference)}, this one {sorted(chains)}")
        for number in sorted(set(reference) & set(chains)):
            before, after = reference[number]["flops"], chains[number]["flops"]
            if before == after:
                continue
            position = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]), min(len(before), len(after)))
            failures.append(f"chain {number} order differs from the stitched netlist at position {position}: "
                            f"{before[position] if position < len(before) else 'end'} was stitched, "
                            f"{after[position] if position < len(after) else 'end'} is found")
        if not failures:
            print(f"trace: flop order matches {arguments.reference}")

    with open(arguments.map, "w") as handle:
        json.dump(chains, handle)
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            for number, chain in chains.items():
                # A chain that mixes clocks is flushed on the clock of most of its flops.
                clock = max(chain["clocks"], key=chain["clocks"].get, default="none")
                handle.write(f"{number} {clock} {len(chain['flops'])} {int(chain['inverted'])}\n")

    for failure in failures:
        print(f"trace: FAIL {failure}")
    if failures:
        return 1
    print(f"trace: PASS {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
