"""Design descriptions of the patched copy, with every source path moved into it."""

import json
import sys
from pathlib import Path

source_root = sys.argv[1]
out_root = Path(sys.argv[2])


def moved(path):
    if path.split("/")[0] in ("rtl", "model", "tb"):
        return f"{source_root}/{path}"
    return path


for name in ("design.json", "designs/demod_slice.json"):
    design = json.loads(Path(name).read_text())
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    target = out_root / name
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(json.dumps(design, indent=2) + "\n")
