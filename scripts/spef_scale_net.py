#!/usr/bin/env python3
"""Write a copy of a SPEF file with every resistance of one net multiplied by a factor."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("copy")
    parser.add_argument("net")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()

    with open(args.spef) as file:
        lines = file.readlines()

    # NAME MAP
    key = args.net
    escaped = args.net.replace("[", "\\[").replace("]", "\\]")
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[1] in (args.net, escaped):
            key = fields[0]
            break

    # RESISTANCES OF THE NET
    inside = False
    in_res = False
    scaled = 0
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("*D_NET"):
            inside = len(fields) > 1 and fields[1] == key
            in_res = False
        elif not inside:
            continue
        elif line.startswith("*RES"):
            in_res = True
        elif line.startswith("*END"):
            inside = False
        elif line.startswith("*"):
            in_res = False
        elif in_res and len(fields) == 4:
            fields[3] = f"{float(fields[3]) * args.factor:.6g}"
            lines[number] = " ".join(fields) + "\n"
            scaled += 1

    if scaled == 0:
        sys.exit(f"no resistance of net {args.net} ({key}) found in {args.spef}")
    with open(args.copy, "w") as file:
        file.writelines(lines)
    print(f"{args.net} ({key}): {scaled} resistances multiplied by {args.factor:g} in {args.copy}")


if __name__ == "__main__":
    main()
