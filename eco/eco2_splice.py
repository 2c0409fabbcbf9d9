#!/usr/bin/env python3
# ECO 2: splice the changed nets into the start DEF

import re
import sys


def net_entries(lines):
    # Name and line span of each entry of the NETS section
    entries = {}
    start = lines.index(next(line for line in lines if line.startswith("NETS "))) + 1
    end = lines.index("END NETS\n")
    index = start
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            sys.exit(f"eco2_splice: FAIL unparsed line {index + 1}: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        entries[match.group(1)] = (first, index)
    return entries, start, end


def main():
    start_def, routed_def, touched_file, out_def = sys.argv[1:5]
    touched = open(touched_file).read().split()
    base = open(start_def).readlines()
    routed = open(routed_def).readlines()
    base_entries, base_start, base_end = net_entries(base)
    routed_entries, _, _ = net_entries(routed)

    # Take each changed net's entry from the routed scratch design
    replaced = {}
    added = []
    for name in touched:
        if name not in routed_entries:
            sys.exit(f"eco2_splice: FAIL net {name} is not among the routed design's nets")
        first, last = routed_entries[name]
        text = routed[first:last]
        if not any("ROUTED" in line for line in text):
            sys.exit(f"eco2_splice: FAIL net {name} has no wires in the routed design")
        if name in base_entries:
            replaced[base_entries[name][0]] = (base_entries[name][1], text)
        else:
            added.extend(text)
    print(f"eco2_splice: {len(replaced)} nets replaced, {len(touched) - len(replaced)} added")

    # Write the start design with those entries in place and the new ones at the end of the section
    output = []
    index = 0
    while index < len(base):
        if index in replaced:
            last, text = replaced[index]
            output.extend(text)
            index = last
            continue
        if index == base_end:
            output.extend(added)
        line = base[index]
        if line.startswith("NETS "):
            count = int(line.split()[1])
            line = f"NETS {count + len(touched) - len(replaced)} ;\n"
        output.append(line)
        index += 1
    with open(out_def, "w") as handle:
        handle.writelines(output)
    print(f"eco2_splice: wrote {out_def}")


main()
