#!/usr/bin/env python3
import argparse
import json


def moved(path, copied, prefix):
    if path.split("/")[0] in copied:
        return prefix + "/" + path
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("--copied", nargs="+", required=True, help="top folders that the copy holds, e.g. rtl tb")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.copy + "/design.json") as file:
        design = json.load(file)

    # Sources, bench and model come from the copy. The specification, flow
    # and constraints stay at the root.
    for key in ("files", "inc"):
        design[key] = [moved(path, args.copied, args.copy) for path in design[key]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(path, args.copied, args.copy) for path in design["bench"][key]]
    design["model"] = [moved(path, args.copied, args.copy) for path in design["model"]]

    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
