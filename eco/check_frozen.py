#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
import check_outline  # noqa: E402

BUILD = pathlib.Path(os.environ.get("BUILD", "build"))
FINAL_BANK = BUILD / "final" / "gemv_bank"
OUT_DIR = BUILD / "checks" / "frozen"

# Macros, rows, tracks and supply wires, a line each, in database units
DUMP = """
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set handle [open $::env(FROZEN_DUMP) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $handle "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus]"
  }
}
foreach row [$block getRows] {
  puts $handle "row [[$row getSite] getName] [$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing]"
}
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    puts $handle "track $layer x [$grid getGridPatternX $index]"
  }
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    puts $handle "track $layer y [$grid getGridPatternY $index]"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set shape "via [[$box getBlockVia] getName]"
      } else {
        set shape "wire [[$box getTechLayer] getName]"
      }
      puts $handle "supply [$net getName] $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $handle
"""


def dump(path, name):
    if not path.is_file():
        raise check_outline.Unreadable(f"{path} is missing")
    OUT_DIR.mkdir(parents=True, exist_ok=True)
    script = OUT_DIR / "dump.tcl"
    script.write_text(DUMP)
    output = OUT_DIR / f"{name}.txt"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, FROZEN_DB=str(path), FROZEN_DUMP=str(output))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                         env=environment, capture_output=True, text=True)
    (OUT_DIR / f"{name}.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not output.exists():
        raise check_outline.Unreadable(f"OpenROAD could not read {path}, see {OUT_DIR / name}.log")
    lines = collections.defaultdict(list)
    for line in output.read_text().splitlines():
        lines[line.split()[0]].append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", help="checkpoint of the final bank, for example pdn or final")
    parser.add_argument("--base", type=pathlib.Path, default=BUILD / "gemv_bank" / "pdn.odb",
                        help="the base bank's grid checkpoint")
    parser.add_argument("--reference", type=pathlib.Path, default=check_outline.REFERENCE)
    args = parser.parse_args()
    database = FINAL_BANK / f"{args.stage}.odb"

    failures = []

    def result(ok, item, detail):
        if not ok:
            failures.append(item)
        print(f"{'PASS' if ok else 'FAIL'}  {item:<8} {detail}")

    try:
        layout = check_outline.read_layout(database, f"final_{args.stage}")
        base = dump(args.base, "base")
        final = dump(database, f"final_{args.stage}")
    except check_outline.Unreadable as error:
        print(f"check_frozen: FAIL, {error}")
        sys.exit(1)

    # OUTLINE AND PINS
    missing, extra = check_outline.compare(layout, args.reference)
    shown = [f"expected {line}" for line in missing[:3]] + [f"found {line}" for line in extra[:3]]
    result(not missing and not extra, "pins",
           f"outline and {len(layout['pins'])} pin shapes as in {args.reference}" if not missing and not extra
           else f"{len(missing)} lines not found, {len(extra)} new: " + "; ".join(shown))
    base_layout = check_outline.read_layout(args.base, "base")
    result(layout["core"] == base_layout["core"], "core",
           f"core {layout['core']} against the base's {base_layout['core']}")

    # MACROS, ROWS, TRACKS AND GRID
    for kind in ("macro", "row", "track", "supply"):
        expected = collections.Counter(base[kind])
        found = collections.Counter(final[kind])
        missing = sorted((expected - found).elements())
        new = sorted((found - expected).elements())
        detail = f"{sum(found.values())} {kind} lines equal the base's"
        if missing or new:
            detail = (f"{len(missing)} of the base's {kind} lines not found, {len(new)} new: "
                      + "; ".join([f"expected {line}" for line in missing[:2]] + [f"found {line}" for line in new[:2]]))
        result(not missing and not new and expected, kind, detail)

    if failures:
        print(f"check_frozen: FAIL, {len(failures)} items differ from the base bank")
        sys.exit(1)
    print(f"check_frozen: PASS, {database} keeps the base bank's floorplan")


if __name__ == "__main__":
    main()
