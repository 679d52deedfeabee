#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FLOP = re.compile(r"^( SDF[HL]x\d\w* )(\\\S+|\S+)(\s+\(.*?\);)", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--hold", action="store_true",
                        help="tie one flop's SE low instead of cutting its SI")
    args = parser.parse_args()

    text = open(args.good).read()
    flops = FLOP.findall(text)
    outputs = {re.search(r"\.QN\(([^)]*)\)", body).group(1) for _, _, body in flops}
    linked = sorted(name for _, name, body in flops if re.search(r"\.SI\(([^)]*)\)", body).group(1) in outputs)
    if not linked:
        sys.exit("break_link: no SI pin is fed by a scan flop, the netlist is not stitched")
    victim = linked[len(linked) // 2]

    # CUT ONE LINK
    # The flop's SI goes back on its own QN, as before stitching, or its SE is
    # tied low so that it captures D in shift mode.
    def edit(match):
        head, name, body = match.groups()
        if name != victim:
            return match.group(0)
        if args.hold:
            return head + name + re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", body)
        own = re.search(r"\.QN\(([^)]*)\)", body).group(1)
        return head + name + re.sub(r"\.SI\([^)]*\)", f".SI({own})", body)

    pathlib.Path(args.bad).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.bad).write_text(FLOP.sub(edit, text))
    change = "SE tied low" if args.hold else "SI cut"
    shown = victim.lstrip("\\")
    print(f"break_link: {change} at {shown}")


if __name__ == "__main__":
    main()
