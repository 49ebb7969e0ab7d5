#!/usr/bin/env python3
"""Write a copy of a SPEF file with every resistance of one net multiplied by a factor."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("copy")
    parser.add_argument("factor", type=float)
    chosen = parser.add_mutually_exclusive_group(required=True)
    chosen.add_argument("--net", help="net name")
    chosen.add_argument("--load", help="the net that reaches this INSTANCE/PIN")
    args = parser.parse_args()

    with open(args.spef) as file:
        lines = file.readlines()

    # NAME MAP
    # Names are compared without their escapes.
    names = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and len(line.split()) == 2:
            index, name = line.split()
            names[name.replace("\\", "")] = index
        elif in_map and line.strip():
            break

    def mapped(name):
        return names.get(name, name)

    if args.net:
        wanted = f"*D_NET {mapped(args.net)} "
        described = f"net {args.net}"
    else:
        instance, pin = args.load.rsplit("/", 1)
        if instance not in names:
            sys.exit(f"instance {instance} is not in the name map of {args.spef}")
        connection = f"*I {names[instance]}:{pin} "
        described = f"the net to {args.load}"
        wanted = None
        start = None
        for number, line in enumerate(lines):
            if line.startswith("*D_NET"):
                start = number
            elif line.startswith(connection) and start is not None:
                wanted = lines[start].split()[0] + " " + lines[start].split()[1] + " "
                break
        if wanted is None:
            sys.exit(f"no net reaches {args.load} in {args.spef}")

    # RESISTANCES OF THE NET
    inside = False
    in_res = False
    scaled = 0
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("*D_NET"):
            inside = line.startswith(wanted)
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
        sys.exit(f"no resistance of {described} ({wanted.strip()}) found in {args.spef}")
    with open(args.copy, "w") as file:
        file.writelines(lines)
    print(f"{described} ({wanted.split()[1]}): {scaled} resistances multiplied by {args.factor:g} in {args.copy}")


if __name__ == "__main__":
    main()
