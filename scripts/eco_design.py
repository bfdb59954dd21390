#!/usr/bin/env python3
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="design.json of an ECO, naming the patched copy of the sources")
    parser.add_argument("design", help="the release's design.json")
    parser.add_argument("sources", help="the patched copy, holding rtl/, tb/, model/ and tests/cases")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        if not path.startswith(("rtl/", "tb/", "model/", "tests/")):
            sys.exit(f"eco_design: FAIL {path} is outside rtl/, tb/, model/ and tests/")
        new = os.path.join(args.sources, path)
        if not os.path.exists(new):
            sys.exit(f"eco_design: FAIL {new} is missing from the patched copy")
        return new

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    design["model"] = moved(design["model"])

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {args.out} names {len(design['files'])} RTL files under {args.sources}")


if __name__ == "__main__":
    main()
