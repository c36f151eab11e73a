#!/usr/bin/env python3
# ============================================================================
# design_json.py   Release 1.1 design description over the patched copy
# ============================================================================
"""Usage: design_json.py SOURCE_COPY OUT.json SDC..."""

import json
import os
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    copy, out, sdc = sys.argv[1], sys.argv[2], sys.argv[3:]
    design = json.load(open(os.path.join(copy, "design.json")))

    def moved(paths):
        result = []
        for path in paths:
            if not os.path.exists(os.path.join(copy, path)):
                sys.exit("design_json.py: %s is not in %s" % (path, copy))
            result.append(os.path.join(copy, path))
        return result

    design["files"] = moved(design["files"])
    design["inc"] = moved(design.get("inc", []))
    for key in ("files", "inc", "data"):
        design["bench"][key] = moved(design["bench"].get(key, []))
    design["flow"]["sdc"] = sdc
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
