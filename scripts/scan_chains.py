#!/usr/bin/env python3
"""Scan chain tracing for the flush simulation"""

import argparse
import re
import sys

DOMAINS = ["clk_core", "rclk_a", "rclk_b", "cfg_clk"]
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
WALK_DEPTH = 64


def plain_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    drivers = {}
    with open(path) as netlist:
        text = netlist.read()
    unparsed = 0
    for statement in re.sub(r"//[^\n]*", "", text).split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "input", "output", "wire", "inout", "endmodule"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            unparsed += 1
            if unparsed <= 3:
                print(f"scan_flush: FAIL, {path} has a statement that does not parse: {' '.join(words)[:120]}")
            continue
        master, name, body = match.groups()
        name = plain_name(name)
        raw = {pin: net for pin, net in PIN.findall(body) if net}
        pins = {pin: plain_name(net) for pin, net in raw.items()}
        cells[name] = (master, pins, raw)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    if unparsed:
        sys.exit(f"scan_flush: FAIL, unparsed statements in {path}: {unparsed}")
    return text, cells, drivers


def read_chains(path):
    chains = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "domain", "instance"]:
            sys.exit(f"scan_flush: FAIL, {path} has the header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"scan_flush: FAIL, {path} line {number} does not parse")
            chain, position, domain, instance = fields
            instance = re.sub(r"\\(.)", r"\1", instance)
            chains.setdefault(int(chain), []).append((int(position), domain, instance))
    for chain, flops in chains.items():
        flops.sort()
        if [position for position, _, _ in flops] != list(range(len(flops))):
            sys.exit(f"scan_flush: FAIL, chain {chain} of {path} has gaps in its positions")
    return chains


def walk_back(cells, drivers, net, goal=None, clock=False):
    """Follow a net back through buffers and inverters, and through clock gates on a clock; return where it ends and the inverter count."""
    inverters = 0
    for _ in range(WALK_DEPTH):
        if net == goal or net not in drivers:
            return net, inverters
        name, _ = drivers[net]
        master, pins, _ = cells[name]
        if master.startswith(("BUF", "HB")):
            net = pins.get("A")
        elif master.startswith(("INV", "CKINV")):
            net = pins.get("A")
            inverters += 1
        elif clock and master.startswith("ICG"):
            net = pins.get("CLK")
        else:
            return f"{master} {name}", inverters
    return f"a path of more than {WALK_DEPTH} cells", inverters


def capture_cycle(edges):
    """Cycle before whose rising edge scan_out shows the bit applied after rising edge 0, walking in half cycles."""
    half = 0
    for falling in edges:
        half += 1
        if (half % 2 == 1) != falling:
            half += 1
    return half // 2 + 1


def expect(arguments):
    _, cells, drivers = read_netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    scan_flops = {name for name, (master, _, _) in cells.items() if re.match(r"SDF[HL]x", master)}
    print(f"scan_flush: {arguments.netlist}: {len(cells)} cells, {len(scan_flops)} scan flops")
    failures = 0
    rows = []
    stitched = set()

    for chain in sorted(chains):
        flops = chains[chain]
        domain = flops[0][1]
        if domain not in DOMAINS or any(flop[1] != domain for flop in flops):
            print(f"scan_flush: trace chain {chain}: FAIL, domain {domain} is not one clock of {DOMAINS}")
            failures += 1
            continue
        edges = []
        inverters = 0
        problems = []
        source = f"scan_in[{chain}]"
        source_text = source
        for position, _, name in flops:
            if name not in cells:
                problems.append(f"position {position}: {name} is not in the netlist")
                break
            master, pins, _ = cells[name]
            if not re.match(r"SDF[HL]x", master):
                problems.append(f"position {position}: {name} is a {master}, not a scan flop")
                break
            stitched.add(name)
            end, count = walk_back(cells, drivers, pins.get("SI"), source)
            inverters += count
            if end != source:
                problems.append(f"position {position}: SI comes from {end}, not from {source_text}")

            # Take the capture edge from the cell and the inverters on its clock path
            root, count = walk_back(cells, drivers, pins.get("CLK"), clock=True)
            if root != domain:
                problems.append(f"position {position}: CLK comes from {root}, not from {domain}")
            edges.append(master.startswith("SDFL") != bool(count % 2))
            source = pins.get("QN")
            source_text = f"the QN of position {position} ({source})"
        end, count = walk_back(cells, drivers, f"scan_out[{chain}]", source)
        inverters += count
        if end != source:
            problems.append(f"scan_out[{chain}] comes from {end}, not from {source_text}")

        # A scan flop stores SI and drives QN, so every flop inverts once
        invert = (len(edges) + inverters) % 2
        latency = capture_cycle(edges)
        falling = sum(edges)
        for problem in problems[:5]:
            print(f"scan_flush: trace chain {chain}: FAIL, {problem}")
        if problems:
            failures += 1
        print(f"scan_flush: trace chain {chain} on {domain}, {len(edges)} flops ({falling} on the falling edge), "
              f"{inverters} inverters, scan_out {'inverted' if invert else 'true'}, {latency} cycles")
        rows.append((chain, f'"{domain}"', len(edges), latency, invert))

    # Every scan output of the netlist needs a chain
    outputs = sorted(net for net in drivers if re.fullmatch(r"scan_out\[\d+\]", net))
    missing = [net for net in outputs if int(net[9:-1]) not in chains]
    if missing:
        print(f"scan_flush: trace: FAIL, {', '.join(missing)} have no chain in {arguments.chains}")
        failures += 1
    print(f"scan_flush: trace: {len(outputs)} scan outputs, {len(chains)} chains")

    unstitched = scan_flops - stitched
    if unstitched:
        print(f"scan_flush: trace: FAIL, {len(unstitched)} scan flops are on no chain, such as {sorted(unstitched)[0]}")
        failures += 1

    # Write the expected values for the testbench
    with open(arguments.package, "w") as package:
        package.write("// Scan chains of " + arguments.netlist + ", written by scripts/scan_chains.py\n\n")
        package.write("package scan_flush_chains_pkg;\n\n")
        package.write(f"  localparam int CHAINS = {len(rows)};\n")
        for field, kind, index in (("CHAIN_NUMBER", "int", 0), ("CHAIN_DOMAIN", "string", 1), ("CHAIN_FLOPS", "int", 2),
                                   ("CHAIN_LATENCY", "int", 3), ("CHAIN_INVERT", "int", 4)):
            values = ", ".join(str(row[index]) for row in rows)
            package.write(f"  localparam {kind} {field} [CHAINS] = '{{{values}}};\n")
        package.write("\nendpackage\n")
    return failures


def break_chain(arguments):
    text, cells, _ = read_netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    flops = chains[arguments.chain]
    position = len(flops) // 2
    target = flops[position][2]
    skipped = flops[position - 2][2]
    old_net = cells[target][2]["SI"]
    new_net = cells[skipped][2]["QN"]
    if new_net.startswith("\\"):
        new_net += " "

    # Feed the flop from two places back, so the chain skips one flop
    name = re.escape("\\" + target + " ") if re.search(r"[^\w$]", target) else re.escape(target) + r"\b"
    pattern = re.compile(r"(\s" + name + r"\s*\([^;]*?\.SI\()[^()]*\)")
    text, count = pattern.subn(lambda match: match.group(1) + new_net + ")", text, count=1)
    if count != 1:
        sys.exit(f"scan_flush: FAIL, could not find the SI pin of {target}")
    with open(arguments.output, "w") as netlist:
        netlist.write(text)
    print(f"scan_flush: chain {arguments.chain} broken at position {position}: SI of {target} "
          f"moved from {old_net} to {new_net}, the QN of position {position - 2}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("expect")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("package")
    command = commands.add_parser("break")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("chain", type=int)
    command.add_argument("output")
    arguments = parser.parse_args()
    if arguments.command == "expect":
        return 1 if expect(arguments) else 0
    return break_chain(arguments)


if __name__ == "__main__":
    sys.exit(main())
