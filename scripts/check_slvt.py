#!/usr/bin/env python3

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"}


def read_classes(lef_paths):
    classes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"]:
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                    macro = None
    if not classes:
        raise ValueError("no MACRO in the LEF files")
    return classes


def read_components(def_path):
    declared = None
    masters = []
    inside = False
    with open(def_path) as def_file:
        for line in def_file:
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters.append(match.group(2))
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if declared != len(masters):
        raise ValueError(f"COMPONENTS declares {declared} instances, {len(masters)} were read")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=35.0, help="most SLVT cells allowed, percent")
    arguments = parser.parse_args()

    failures = 0

    def report(result, name, detail):
        nonlocal failures
        print(f"{result:<4} {name:<14} {detail}")
        if result == "FAIL":
            failures += 1

    print(f"Vt share of {arguments.level} in {arguments.def_path}")
    try:
        classes = read_classes(arguments.lef)
        masters = read_components(arguments.def_path)

        counts = {flavour: 0 for flavour in FLAVOURS}
        physical = {}
        macros = {}
        unknown = {}
        for master in masters:
            kind = classes.get(master)
            if kind is None:
                unknown[master] = unknown.get(master, 0) + 1
            elif kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("RING"):
                macros[master] = macros.get(master, 0) + 1
            elif kind in PHYSICAL_CLASSES:
                label = master.split("_ASAP7")[0].rstrip("0123456789xp")
                physical[label] = physical.get(label, 0) + 1
            else:
                match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
                if match:
                    counts[match.group(1)] += 1
                else:
                    unknown[master] = unknown.get(master, 0) + 1

        total = sum(counts.values())
        report("INFO", "counted", f"{total} standard cells: every core cell of the kit's libraries, tie cells included")
        report("INFO", "left_out",
               f"{sum(physical.values())} physical-only cells {dict(sorted(physical.items()))} "
               f"and {sum(macros.values())} macros {dict(sorted(macros.items()))}")
        if unknown:
            report("FAIL", "unknown_cells", f"{sum(unknown.values())} instances of masters with no LEF class or no Vt "
                   f"flavour: {sorted(unknown)[:5]}")
        if not total:
            report("FAIL", "slvt_share", "no standard cell found")
        else:
            for flavour, name in FLAVOURS.items():
                if flavour != "SL":
                    report("INFO", name.lower(), f"{counts[flavour]} cells, {100.0 * counts[flavour] / total:.1f}%")
            share = 100.0 * counts["SL"] / total
            report("PASS" if share <= arguments.limit else "FAIL", "slvt_share",
                   f"{counts['SL']} cells, {share:.1f}% (limit {arguments.limit:g}%)")
    except (OSError, ValueError, UnicodeDecodeError) as error:
        report("FAIL", "unreadable", str(error))

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
