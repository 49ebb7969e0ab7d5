#!/usr/bin/env python3

import argparse
import re
import sys


def read_order(path):
    order = {"south": [], "west": []}
    with open(path) as file:
        for line in file:
            edge, name = line.split()
            order[edge].append(name)
    return order


def main():
    parser = argparse.ArgumentParser(
        description="Copies a DEF with its edge pins moved into a given order, keeping the pin sites of each edge.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--order", required=True, help="lines of 'EDGE NAME', each edge from its first pin")
    parser.add_argument("--swap", nargs=3, metavar=("EDGE", "FIRST", "SECOND"),
                        help="then exchange two pins of an edge, numbered from 1")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    order = read_order(arguments.order)
    with open(arguments.def_path) as file:
        lines = file.readlines()

    # Pin records: the first line names the pin, the following lines up to ';' give its shape and site
    start = next(index for index, line in enumerate(lines) if line.startswith("PINS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END PINS"))
    records = {}
    name = None
    for index in range(start + 1, end):
        match = re.match(r"\s*- (\S+) \+ NET", lines[index])
        if match:
            name = match.group(1)
            records[name] = [index, index]
        if name:
            records[name][1] = index

    def site(pin):
        first, last = records[pin]
        text = "".join(lines[first:last + 1])
        match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            sys.exit(f"pin {pin} has no site")
        return int(match.group(1)), int(match.group(2))

    shapes = {}
    for edge, names in order.items():
        missing = [pin for pin in names if pin not in records]
        if missing:
            sys.exit(f"pins of the {edge} edge missing in the DEF: {missing[:5]}")
        axis = 0 if edge == "south" else 1
        slots = sorted(names, key=lambda pin: site(pin)[axis])
        wanted = list(names)
        if arguments.swap and arguments.swap[0] == edge:
            first, second = int(arguments.swap[1]) - 1, int(arguments.swap[2]) - 1
            wanted[first], wanted[second] = wanted[second], wanted[first]
        for slot, pin in zip(slots, wanted):
            first, last = records[slot]
            shapes[pin] = lines[first + 1:last + 1]

    output = lines[:start + 1]
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+) \+ NET", lines[index])
        if match and match.group(1) in shapes:
            output.append(lines[index])
            output.extend(shapes[match.group(1)])
            index = records[match.group(1)][1] + 1
        else:
            output.append(lines[index])
            index += 1
    output.extend(lines[end:])
    with open(arguments.out, "w") as file:
        file.writelines(output)


if __name__ == "__main__":
    main()
