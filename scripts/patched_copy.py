#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patched_copy.py : copy of the sources with an ECO's patches
# ----------------------------------------------------------------------------
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

FOLDERS = ["rtl", "model", "tb", "tests"]

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("patches", nargs="+")
options = parser.parse_args()

out = Path(options.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

for folder in FOLDERS:
    shutil.copytree(folder, out / folder)
shutil.copy("design.json", out / "design.json")

for patch in options.patches:
    with open(patch) as stream:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out)],
                                stdin=stream, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
    print(f"applied {patch}")

# Paths in the copy's design file and file list point into the copy, since
# both are read from the project's root.
def moved(path):
    return str(out / path) if path.split("/")[0] in FOLDERS else path

design = json.loads((out / "design.json").read_text())
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

lines = []
for line in (out / "tb/files.f").read_text().splitlines():
    if line.startswith("+incdir+"):
        lines.append("+incdir+" + moved(line[len("+incdir+"):]))
    else:
        lines.append(moved(line))
(out / "tb/files.f").write_text("\n".join(lines) + "\n")
print(f"copy in {out}")
