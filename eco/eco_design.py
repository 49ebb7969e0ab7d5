#!/usr/bin/env python3

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", help="patched copy of the sources")
    parser.add_argument("design", help="frozen design description")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(arguments.tree, path)

    # SOURCES, BENCH AND MODEL
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    design["model"] = moved(design["model"])

    # TEST INPUTS ADDED BY THE PATCHES
    added = []
    for folder, _, names in os.walk(os.path.join(arguments.tree, "tests", "cases")):
        for name in names:
            path = os.path.join(folder, name)
            if not os.path.exists(os.path.relpath(path, arguments.tree)) and path not in bench["data"]:
                added.append(path)
    bench["data"] += sorted(added)

    # RUN LIST
    # The sign-off takes at most twelve runs, so the ECO's two runs take the places of peak and throttle,
    # which the ECO configurations run as an extra bench for coverage and mutants.
    ECO_RUNS = ["+test=refresh", "+test=refresh_reset"]
    moved_out = ["+test=peak", "+test=throttle"]
    bench["plusargs"] = ECO_RUNS + [run for run in bench["plusargs"] if run not in moved_out]

    missing = [path for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]
               if not os.path.isfile(path)]
    if missing:
        sys.exit("missing in the patched copy: " + " ".join(missing))

    with open(arguments.output + ".new", "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    os.replace(arguments.output + ".new", arguments.output)


if __name__ == "__main__":
    main()
