#!/usr/bin/env python3
# Scan chain tracing on layout netlists

import argparse
import gzip
import re
import sys

LONGEST_LIMIT = 800


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_output_pins(liberty_files):
    outputs = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    for path in liberty_files:
        cell = None
        pin = None
        with open_text(path) as text:
            for line in text:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = {}


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|\S")
    return token.findall(text)


def read_netlist(path, modules):
    with open(path) as text:
        tokens = tokenize(text.read())
    position = 0
    count = len(tokens)

    def net_reference(start):
        # name, name[bit], name[high:low] or a constant
        name = tokens[start]
        if name.startswith("\\"):
            name = name[1:]
        index = start + 1
        if index < count and tokens[index] == "[":
            high = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                low = int(tokens[index + 3])
                return ("range", name, high, low), index + 5
            return ("bit", name, high), index + 3
        return ("name", name), index

    def expression(start):
        # a reference or a concatenation, as a list of references, most significant first
        if tokens[start] == "{":
            parts = []
            index = start + 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = net_reference(index)
                parts.append(part)
            return parts, index + 1
        part, index = net_reference(start)
        return [part], index

    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        while position < count and tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    high = int(tokens[position + 1])
                    low = int(tokens[position + 3])
                    width = (high, low)
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position].lstrip("\\")
                        if word != "wire":
                            module.ports[name] = word
                        if width:
                            module.widths[name] = width
                    position += 1
                position += 1
            elif word == "assign":
                left, position = expression(position + 1)
                position += 1
                right, position = expression(position)
                module.assigns.setdefault("pending", []).append((left, right))
                position += 1
            else:
                master = word.lstrip("\\")
                name = tokens[position + 1].lstrip("\\")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        if tokens[position] == ")":
                            pins[pin] = []
                        else:
                            pins[pin], position = expression(position)
                        position += 1
                    else:
                        position += 1
                module.instances.append((master, name, pins))
                position += 2
        position += 1


def bits(module, references):
    # expand references to single-bit names, most significant first
    result = []
    for reference in references:
        kind = reference[0]
        if kind == "bit":
            result.append(f"{reference[1]}[{reference[2]}]")
        elif kind == "range":
            step = -1 if reference[2] >= reference[3] else 1
            for bit in range(reference[2], reference[3] + step, step):
                result.append(f"{reference[1]}[{bit}]")
        elif "'" in reference[1]:
            size, value = reference[1].split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            number = int(digits, base) if not re.search("[xzXZ]", digits) else 0
            for bit in range(int(size) - 1, -1, -1):
                result.append(f"constant {(number >> bit) & 1}")
        elif reference[1] in module.widths:
            high, low = module.widths[reference[1]]
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                result.append(f"{reference[1]}[{bit}]")
        else:
            result.append(reference[1])
    return result


def port_bits(module, port):
    if port in module.widths:
        high, low = module.widths[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.flops = {}
        for module in modules.values():
            self.index(module)

    def index(self, module):
        drivers = {}
        flops = []
        for left, right in module.assigns.get("pending", []):
            for target, source in zip(bits(module, left), bits(module, right)):
                drivers[target] = ("assign", source)
        for master, name, pins in module.instances:
            if master in self.modules:
                child = self.modules[master]
                for pin, references in pins.items():
                    if child.ports.get(pin) == "output":
                        for child_bit, net in zip(port_bits(child, pin), bits(module, references)):
                            drivers[net] = ("block", name, master, child_bit, pins)
                continue
            if master.startswith("SDFH"):
                flops.append(name)
            for pin in self.outputs.get(master, ()):
                if pin in pins:
                    for net in bits(module, pins[pin]):
                        drivers[net] = ("cell", name, master, pin, pins)
        self.drivers[module.name] = drivers
        self.flops[module.name] = flops

    def all_flops(self, module_name, prefix=""):
        module = self.modules[module_name]
        result = [prefix + flop for flop in self.flops[module_name]]
        for master, name, pins in module.instances:
            if master in self.modules:
                result += self.all_flops(master, f"{prefix}{name}/")
        return result

    def trace(self, module_name, output_bit, prefix=""):
        # walk back from a scan output to the scan input that feeds it
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        net = output_bit
        flops = []
        inversions = 0
        for _ in range(1000000):
            base = net.split("[")[0]
            if module.ports.get(base) == "input" and net not in drivers:
                return flops, inversions, net, None
            if net.startswith("constant"):
                return flops, inversions, None, f"tied to {net.split()[1]}"
            driver = drivers.get(net)
            if driver is None:
                return flops, inversions, None, f"net {prefix}{net} has no driver"
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "block":
                _, name, master, child_bit, pins = driver
                if not child_bit.startswith("scan_out"):
                    return flops, inversions, None, f"reaches {prefix}{name}/{child_bit}, which is no scan output"
                inner, inner_inversions, start, error = self.trace(master, child_bit, f"{prefix}{name}/")
                flops += inner
                inversions += inner_inversions
                if error:
                    return flops, inversions, None, error
                child = self.modules[master]
                start_port = start.split("[")[0]
                start_index = port_bits(child, start_port).index(start)
                net = bits(module, pins[start_port])[start_index]
                continue
            _, name, master, pin, pins = driver
            if master.startswith("SDFH") and pin == "QN":
                flops.append(prefix + name)
                inversions += 1
                net = bits(module, pins["SI"])[0]
            elif re.match(r"(BUF|HB|CKBUF)", master):
                net = bits(module, pins["A"])[0]
            elif re.match(r"(INV|CKINV)", master):
                inversions += 1
                net = bits(module, pins["A"])[0]
            else:
                return flops, inversions, None, f"reaches {prefix}{name}/{pin} ({master})"
        return flops, inversions, None, "does not end"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", required=True)
    arguments = parser.parse_args()

    # Read the cells' outputs and the netlists
    outputs = read_output_pins(arguments.liberty)
    modules = {}
    for path in arguments.netlist:
        print(f"trace: reading {path}", flush=True)
        read_netlist(path, modules)
    if arguments.top not in modules:
        print(f"trace: FAIL, no module {arguments.top} in the netlists")
        return 1
    design = Design(modules, outputs)
    top = modules[arguments.top]

    # Trace every scan output back to its scan input
    failures = 0
    chained = []
    rows = []
    for chain, output_bit in enumerate(reversed(port_bits(top, "scan_out"))):
        flops, inversions, start, error = design.trace(arguments.top, output_bit)
        expected = f"scan_in[{chain}]"
        if error is None and start != expected:
            error = f"starts at {start}, not at {expected}"
        if error is None and not flops:
            error = "holds no flop"
        if error is None and re.search(r"sync.*stage1", flops[0]):
            error = f"ends on the synchronizer stage {flops[0]}"
        if error:
            failures += 1
            print(f"trace: chain {chain}: broken after {len(flops)} flops, {error}")
            rows.append(f"{chain} -1 0")
            continue
        chained += flops
        rows.append(f"{chain} {len(flops)} {inversions % 2}")
        print(f"trace: chain {chain}: {len(flops)} flops, {inversions} inversions, "
              f"{flops[-1]} first, {flops[0]} last")

    # Every scan flop sits on exactly one chain
    every_flop = design.all_flops(arguments.top)
    repeated = len(chained) - len(set(chained))
    missing = set(every_flop) - set(chained)
    if repeated:
        failures += 1
        print(f"trace: {repeated} flops sit on more than one chain")
    if missing:
        failures += 1
        print(f"trace: {len(missing)} of {len(every_flop)} scan flops are on no chain, "
              f"such as {sorted(missing)[0]}")

    lengths = [int(row.split()[1]) for row in rows]
    longest = max(lengths) if lengths else 0
    print(f"trace: {len(rows)} chains, {len(set(chained))} of {len(every_flop)} flops, "
          f"longest {longest} (limit {LONGEST_LIMIT})")
    if longest > LONGEST_LIMIT:
        failures += 1
        print(f"trace: longest chain {longest} is over {LONGEST_LIMIT}")

    with open(arguments.chains, "w") as table:
        table.write("\n".join(rows) + "\n")
    if failures:
        print(f"trace: FAIL, {failures} faults")
        return 1
    print("trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
