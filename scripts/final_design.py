#!/usr/bin/env python3
import argparse
import json
import pathlib


def retarget(files, tree):
    """Replace the rtl/ entries by the files of the patched tree, folder by folder.

    The patch may add or remove files, so each folder of rtl/ is listed again
    from the tree, in place of its first entry and in sorted order.
    """
    result = []
    listed = set()
    for name in files:
        path = pathlib.PurePosixPath(name)
        if path.parts[0] != "rtl":
            result.append(name)
            continue
        folder = path.parent.relative_to("rtl")
        if folder in listed:
            continue
        listed.add(folder)
        result.extend(str(file) for file in sorted((tree / folder).glob("*.sv")))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description of the base revision")
    parser.add_argument("tree", help="patched copy of rtl/")
    parser.add_argument("output")
    args = parser.parse_args()

    tree = pathlib.Path(args.tree)
    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = retarget(design["files"], tree)
    if "bench" in design:
        design["bench"]["files"] = retarget(design["bench"]["files"], tree)
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
