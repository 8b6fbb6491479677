"""Design file of the ECO: the patched copy's design, naming the copy's sources."""

import json
import sys


def main():
    design_path, source_dir = sys.argv[1], sys.argv[2]
    with open(design_path) as handle:
        design = json.load(handle)
    moved = lambda path: f"{source_dir}/{path}" if path.split("/")[0] in ("rtl", "tb", "model") else path
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main()
