import json
import sys
from pathlib import Path

final = Path(sys.argv[1])
design = json.loads(Path("design.json").read_text())

# The final RTL may add or drop files, so its list is read from the copy.
design["files"] = [str(path) for part in ("common", "bank", "top")
                   for path in sorted((final / "rtl" / part).glob("*.sv"))]
design["bench"]["files"] = [str(final / name) for name in design["bench"]["files"]]
design["bench"]["data"] = [str(final / "tests" / "cases")]
design["model"] = str(final / "model" / "gemv_model.py")

# The rounding run exists only in the final bench.
final_runs = ["+test=rounding"]
design["bench"]["plusargs"] += final_runs

(final / "design.json").write_text(json.dumps(design, indent=2) + "\n")

# The bank is tested where it stands in the top's bench, so its description
# takes the same bench, cases and model.
bank = json.loads(Path("designs/gemv_bank.json").read_text())
bank["files"] = [str(path) for part in ("common", "bank")
                 for path in sorted((final / "rtl" / part).glob("*.sv"))]
bank["bench"]["files"] = [name for name in design["files"] if "/rtl/top/" in name] + design["bench"]["files"]
bank["bench"]["data"] = design["bench"]["data"]
bank["model"] = design["model"]
bank["bench"]["plusargs"] += final_runs
(final / "designs").mkdir(exist_ok=True)
(final / "designs" / "gemv_bank.json").write_text(json.dumps(bank, indent=2) + "\n")
