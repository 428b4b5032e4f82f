#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py
# Design description of a patched copy of the sources
# ----------------------------------------------------------------------

import json
import sys
from pathlib import Path

# The bench runs from the project's root, so every file it names is
# taken from the copy.


def main():
    if len(sys.argv) != 3:
        print("usage: eco_design.py DESIGN_JSON COPY", file=sys.stderr)
        return 2
    design = json.loads(Path(sys.argv[1]).read_text())
    copy = Path(sys.argv[2])
    copy_design = json.loads((copy / "design.json").read_text())

    def moved(path):
        target = copy / path
        if not target.exists():
            sys.exit(f"eco_design: {target} is missing")
        return str(target)

    design["files"] = [moved(path) for path in copy_design["files"]]
    design["inc"] = [moved(path) for path in copy_design["inc"]]
    bench = copy_design["bench"]
    design["bench"] = dict(bench)
    design["bench"]["files"] = [moved(path) for path in bench["files"]]
    design["bench"]["inc"] = [moved(path) for path in bench["inc"]]
    design["bench"]["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(copy_design["model"])
    print(json.dumps(design, indent=2))
    return 0


if __name__ == "__main__":
    sys.exit(main())
