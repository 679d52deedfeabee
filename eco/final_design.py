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

(final / "design.json").write_text(json.dumps(design, indent=2) + "\n")
