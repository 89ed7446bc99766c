#!/usr/bin/env python3
"""Write the design file of the counter clear on write.

Reads the frozen design file and points its RTL, bench and model at the
patched copies that make puts under SRC (a path from the project's root).
Usage: clear_design.py design.json SRC > build/clear/design.json
"""
import json
import os
import sys


def moved(path, src):
    for folder in ("rtl/", "tb/", "model/"):
        if path.startswith(folder):
            copy = os.path.join(src, path)
            if not os.path.isfile(copy):
                sys.exit(f"clear_design: no patched copy {copy}")
            return copy
    return path


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    src = sys.argv[2]
    design["files"] = [moved(path, src) for path in design["files"]]
    design["bench"]["files"] = [moved(path, src) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], src)
    if not any(path.startswith(src) for path in design["files"]):
        sys.exit("clear_design: the design lists no patched file")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
