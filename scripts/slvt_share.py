#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import shutil
import subprocess
import sys

SLVT_LIMIT_PCT = 32.0
OUT_DIR = pathlib.Path("build/checks/slvt")

# Cells as signoff's placed_cells counts them, so no fill, decap or tap.
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                  "ENDCAP_BOTTOMRIGHT"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")

MASTER_DUMP = """
read_db $::env(SLVT_DB)
set handle [open $::env(SLVT_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts $handle "[$master getName] [$master getType]"
}
close $handle
"""


def fail(message):
    print(f"slvt_share: FAIL, {message}")
    sys.exit(1)


def masters_from_netlist(path):
    masters = []
    for line in path.read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            masters.append((match.group(1), "CORE" if STANDARD_CELL.search(match.group(1)) else "BLOCK"))
    return masters


def masters_from_database(path, level):
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    work = OUT_DIR / level
    work.mkdir(parents=True, exist_ok=True)
    script = work / "masters.tcl"
    listing = work / "masters.txt"
    script.write_text(MASTER_DUMP)
    listing.unlink(missing_ok=True)
    environment = dict(os.environ, SLVT_DB=str(path), SLVT_LIST=str(listing))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                         env=environment, capture_output=True, text=True)
    (work / "openroad.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not listing.exists():
        fail(f"OpenROAD could not read {path}, see {work / 'openroad.log'}")
    return [tuple(line.split()[:2]) for line in listing.read_text().splitlines() if line.strip()]


def count(masters):
    tally = collections.Counter()
    blocks = collections.Counter()
    for master, master_type in masters:
        if master_type == "BLOCK" or master_type.startswith("PAD") or not STANDARD_CELL.search(master):
            blocks[master] += 1
        elif PHYSICAL_MASTER.match(master) or master_type in PHYSICAL_TYPES:
            tally["physical"] += 1
        else:
            tally["cells"] += 1
            if master.endswith("_SL"):
                tally["slvt"] += 1
    return tally, blocks


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("inputs", nargs="+", help="[LEVEL=]FILE, a database (.odb) or a netlist (.v)")
    args = parser.parse_args()

    levels = {}
    for item in args.inputs:
        level, _, name = item.rpartition("=")
        path = pathlib.Path(name)
        if not level:
            level = path.parent.name if path.suffix == ".odb" else path.stem
        if not path.is_file():
            fail(f"{path} is missing")
        if path.suffix == ".odb":
            masters = masters_from_database(path, level)
        else:
            masters = masters_from_netlist(path)
        tally, blocks = count(masters)
        if tally["cells"] == 0:
            fail(f"{path} holds no standard cell")
        levels[level] = (path, tally, blocks)

    # PER LEVEL
    print(f"{'level':<16} {'cells':>8} {'SLVT':>8} {'share':>7}  not counted")
    failed = []
    for level, (path, tally, blocks) in levels.items():
        percent = share(tally["slvt"], tally["cells"])
        others = [f"{tally['physical']} fill, decap and tap"] + [f"{number} {name}" for name, number in sorted(blocks.items())]
        print(f"{level:<16} {tally['cells']:>8} {tally['slvt']:>8} {percent:>6.1f}%  {', '.join(others)}")
        if percent > SLVT_LIMIT_PCT:
            failed.append(f"{level} ({path}) is at {percent:.1f}%")

    # ALL LEVELS
    # A level that places copies of another given level counts their cells too.
    for level, (path, tally, blocks) in levels.items():
        copies = {name: number for name, number in blocks.items() if name in levels}
        if not copies:
            continue
        cells = tally["cells"] + sum(number * levels[name][1]["cells"] for name, number in copies.items())
        slvt = tally["slvt"] + sum(number * levels[name][1]["slvt"] for name, number in copies.items())
        percent = share(slvt, cells)
        print(f"{level + ' in all':<16} {cells:>8} {slvt:>8} {percent:>6.1f}%  with "
              + ", ".join(f"{number} x {name}" for name, number in sorted(copies.items())))
        if percent > SLVT_LIMIT_PCT:
            failed.append(f"{level} with its blocks is at {percent:.1f}%")

    if failed:
        fail("SLVT share above the specification's limit of "
             f"{SLVT_LIMIT_PCT:.0f}%, " + ", ".join(failed))
    print(f"slvt_share: PASS, at most {SLVT_LIMIT_PCT:.0f}% SLVT cells at every level")


if __name__ == "__main__":
    main()
