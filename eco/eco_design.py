#!/usr/bin/env python3
# ============================================================================
# eco_design.py -- design description of the patched sources
# ============================================================================
"""Writes the design description of release 1.2's patched copy.

The copy lies in a folder under the build folder. Sign-off and the testbench
run from the repository's root, so every source, bench file, case folder and
the model are named by their path into the copy, and each bench run is told
where its cases are. The specification and the flow stay the repository's.
"""

import argparse
import json
import os
import sys


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="patched copy, relative to the repository's root")
    arguments = parser.parse_args(argv)

    tree = arguments.tree.rstrip("/")
    with open(os.path.join(tree, "design.json")) as source:
        design = json.load(source)

    def moved(path):
        if not os.path.exists(os.path.join(tree, path)):
            sys.exit("eco_design: %s is not in %s" % (path, tree))
        return "%s/%s" % (tree, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = ["%s +cases=%s/tests/cases" % (plusargs, tree) for plusargs in bench["plusargs"]]
    design["model"] = moved(design["model"])

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
