"""Write design.json for a patched copy, with the design, bench and data files inside the copy."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--copy", required=True, help="copy folder, relative to the repository root")
    parser.add_argument("--folder", action="append", required=True, help="folder that the copy holds")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    copy = args.copy.rstrip("/")
    folders = [folder.rstrip("/") for folder in args.folder]

    def moved(path):
        if not any(path == folder or path.startswith(folder + "/") for folder in folders):
            return path
        target = f"{copy}/{path}"
        if not pathlib.Path(target).exists():
            sys.exit(f"{target} is missing from the copy")
        return target

    bench = design["bench"]
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    if design.get("model"):
        design["model"] = moved(design["model"])

    outside = [path for path in design["files"] + bench["files"] + bench["data"] if not path.startswith(copy + "/")]
    if outside:
        sys.exit("outside the copy: " + " ".join(outside))
    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
