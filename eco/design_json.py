#!/usr/bin/env python3
"""Point a patched design description at its copy of the sources."""

import json
import sys


def moved(path, root):
    # Move the copied folders under the copy's root; test data, the
    # specification and the constraints stay where they are.
    for folder in ("rtl/", "model/", "tb/"):
        if path.startswith(folder):
            return f"{root}/{path}"
    if path in ("rtl", "model", "tb"):
        return f"{root}/{path}"
    return path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_json.py PATCHED_DESIGN_JSON COPY_ROOT")
    source, root = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as stream:
        design = json.load(stream)
    design["files"] = [moved(path, root) for path in design["files"]]
    design["inc"] = [moved(path, root) for path in design["inc"]]
    design["model"] = moved(design["model"], root)
    bench = design["bench"]
    bench["files"] = [moved(path, root) for path in bench["files"]]
    bench["inc"] = [moved(path, root) for path in bench["inc"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
