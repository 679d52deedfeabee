#!/usr/bin/env python3
import argparse
import hashlib
import os
import pathlib
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--setting", action="append", default=[],
                        help="NAME=VALUE that the stage depends on")
    args = parser.parse_args()

    # Paths under the build folder are recorded from its name, so that the
    # stamps stay valid when the folder is moved or linked elsewhere.
    build = os.environ.get("BUILD", "build").rstrip("/") + "/"
    lines = [f"setting {setting}" for setting in sorted(args.setting)]
    for name in sorted(set(args.inputs)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage_hash: input {name} of {args.stamp} is missing")
        shown = "build/" + name[len(build):] if name.startswith(build) else name
        lines.append(f"{file_digest(path)}  {shown}")
    text = "\n".join(lines) + "\n"

    stamp = pathlib.Path(args.stamp)
    old = stamp.read_text() if stamp.is_file() else ""
    if old == text:
        return
    old_lines = set(old.splitlines())
    changed = [line.split()[-1] for line in lines if line not in old_lines]
    print(f"{stamp}: changed {' '.join(changed[:6])}{' ...' if len(changed) > 6 else ''}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
