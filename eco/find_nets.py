#!/usr/bin/env python3
# Nets of a gate netlist that compute a given function of registers

import argparse
import gzip
import random
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(paths):
    # Combinational output functions and sequential cells of each library cell
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\b", body))
            functions = {}
            inputs = []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                function = re.match(r"[^}]*?\n\s*function\s*:\s*\"([^\"]+)\"", pin_body)
                if direction.group(1) == "output" and function:
                    functions[pin.group(1)] = function.group(1)
            cells[name] = {"sequential": sequential, "functions": functions, "inputs": inputs}
    return cells


def python_expression(function):
    # Liberty operators to Python bitwise operators on truth-table integers
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"\b1\b", " ONES ", text)
    text = re.sub(r"\b0\b", " 0 ", text)
    # adjacent operands mean AND
    text = re.sub(r"([A-Za-z0-9_\)])\s+(?=[A-Za-z_\(~])", r"\1 & ", text)
    text = re.sub(r"&\s*&", "&", text)
    text = re.sub(r"\|\s*&", "|", text)
    text = re.sub(r"\^\s*&", "^", text)
    text = re.sub(r"~\s*&", "~", text)
    text = re.sub(r"\(\s*&", "(", text)
    return text


def read_netlist(path):
    # Instances with their master and pin-to-net map, and assign statements as buffers
    text = read_text(path)
    instances = {}
    assigns = []
    statement = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_\[\]$.]+)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(text):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", pins):
            if pin.group(2):
                connections[pin.group(1)] = pin.group(2).strip()
        instances[name.strip()] = (master, connections)
    for match in re.finditer(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text, re.M):
        assigns.append((match.group(1).strip(), match.group(2).strip()))
    return instances, assigns


def main():
    parser = argparse.ArgumentParser(description="find nets equal to a function of registers")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--source", action="append", required=True,
                        help="NAME=PATTERN: registers whose instance names match PATTERN, * standing for the bit index")
    parser.add_argument("--target", required=True,
                        help="Python expression over the NAMEs as unsigned numbers, or @FILE whose function target() takes them")
    parser.add_argument("--vectors", type=int, default=4096, help="random input assignments beyond 14 register bits")
    parser.add_argument("--loads", action="store_true", help="list the loads of each net found")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, assigns = read_netlist(args.netlist)
    print(f"find_nets: {len(instances)} instances, {len(cells)} library cells", flush=True)

    # Source vectors: every register whose instance name matches the pattern, in bit order
    vectors = {}
    for item in args.source:
        name, pattern = item.split("=", 1)
        regex = re.compile("^" + re.escape(pattern).replace("\\*", "([0-9]+)") + r"(?:\$\S*)?$")
        bits = []
        for instance in instances:
            match = regex.match(instance)
            if match:
                index = int(match.group(1)) if match.groups() else 0
                bits.append((index, instance))
        if not bits:
            sys.exit(f"find_nets: FAIL no register matches {pattern}")
        vectors[name] = [instance for index, instance in sorted(bits)]
        print(f"find_nets: {name} has {len(bits)} bits", flush=True)
    registers = [(name, bit, instance) for name, bits in vectors.items() for bit, instance in enumerate(bits)]
    count = len(registers)

    # Input assignments: all of them for a few registers, random ones for more
    if count <= 14:
        rows = 1 << count
        assignments = [[(row >> position) & 1 for position in range(count)] for row in range(rows)]
    else:
        generator = random.Random(1)
        rows = args.vectors
        assignments = [[generator.getrandbits(1) for position in range(count)] for row in range(rows)]
    ones = (1 << rows) - 1
    value = {}
    for position, (name, bit, instance) in enumerate(registers):
        table = 0
        for row in range(rows):
            if assignments[row][position]:
                table |= 1 << row
        value[instance] = table
    function = None
    if args.target.startswith("@"):
        scope = {}
        exec(read_text(args.target[1:]), scope)
        function = scope["target"]
    target = 0
    for row in range(rows):
        numbers = {name: 0 for name in vectors}
        for position, (name, bit, instance) in enumerate(registers):
            numbers[name] |= assignments[row][position] << bit
        if (function(**numbers) if function else eval(args.target, {}, numbers)):
            target |= 1 << row
    print(f"find_nets: {count} register bits, {rows} input assignments, target true in {bin(target).count('1')}",
          flush=True)

    # Nets driven by the registers
    net_table = {}
    for name, bit, instance in registers:
        master, connections = instances[instance]
        found = False
        for pin, net in connections.items():
            if pin == "QN":
                net_table[net] = ones & ~value[instance]
                found = True
            elif pin == "Q":
                net_table[net] = value[instance]
                found = True
        if not found:
            sys.exit(f"find_nets: FAIL register {instance} has no Q or QN net")

    # Loads of every net
    loads = {}
    drivers = {}
    for instance, (master, connections) in instances.items():
        cell = cells.get(master)
        for pin, net in connections.items():
            if cell and pin in cell["functions"]:
                drivers[net] = (instance, pin)
            elif cell and pin in cell["inputs"]:
                loads.setdefault(net, []).append((instance, pin))
    for left, right in assigns:
        loads.setdefault(right, []).append((f"assign {left}", "A"))

    # Evaluate every gate whose inputs are all known, forward from the registers
    expressions = {}
    pending = list(net_table)
    done = set()
    while pending:
        net = pending.pop()
        for instance, pin in loads.get(net, []):
            if instance.startswith("assign "):
                left = instance[7:]
                if left not in net_table:
                    net_table[left] = net_table[net]
                    pending.append(left)
                continue
            if instance in done:
                continue
            master, connections = instances[instance]
            cell = cells.get(master)
            if cell is None or cell["sequential"] or not cell["functions"]:
                continue
            known = {}
            for input_pin in cell["inputs"]:
                input_net = connections.get(input_pin)
                if input_net not in net_table:
                    break
                known[input_pin] = net_table[input_net]
            else:
                done.add(instance)
                for output_pin, function in cell["functions"].items():
                    output_net = connections.get(output_pin)
                    if output_net is None:
                        continue
                    if master not in expressions:
                        expressions[master] = {}
                    if output_pin not in expressions[master]:
                        expressions[master][output_pin] = python_expression(function)
                    known["ONES"] = ones
                    table = eval(expressions[master][output_pin], {}, known) & ones
                    if output_net not in net_table:
                        net_table[output_net] = table
                        pending.append(output_net)

    print(f"find_nets: {len(net_table)} nets evaluated", flush=True)
    matches = 0
    for net, table in sorted(net_table.items()):
        polarity = None
        if table == target:
            polarity = "equal"
        elif table == ones & ~target:
            polarity = "inverse"
        if polarity is None:
            continue
        matches += 1
        driver = drivers.get(net, ("register", "-"))
        print(f"find_nets: {polarity} {net} driven by {driver[0]}/{driver[1]} "
              f"({instances.get(driver[0], ('-',))[0]}), {len(loads.get(net, []))} loads")
        if args.loads:
            for instance, pin in loads.get(net, []):
                print(f"find_nets:   load {instance}/{pin} ({instances.get(instance, ('-',))[0]})")
    if matches == 0:
        print("find_nets: no net computes the target")
        sys.exit(1)


if __name__ == "__main__":
    main()
