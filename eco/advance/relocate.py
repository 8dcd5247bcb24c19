#!/usr/bin/env python3
"""Point the patched copy's design.json at the copy, as seen from the project root."""
import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
design_path = copy / "design.json"
design = json.loads(design_path.read_text())


def moved(path):
    return str(copy / path) if (copy / path).exists() else path


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]

missing = [name for name in design["files"] + design["bench"]["files"] if not Path(name).exists()]
if missing:
    sys.exit(f"relocate: missing {' '.join(missing)}")
design_path.write_text(json.dumps(design, indent=2) + "\n")
