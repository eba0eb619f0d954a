#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patched_copy.py : copy of the sources with an ECO's patches
# ----------------------------------------------------------------------------
import argparse
import fcntl
import filecmp
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

FOLDERS = ["rtl", "model", "tb", "tests"]

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("patches", nargs="+")
options = parser.parse_args()

# The copy is made beside the old one and replaces it only where it
# differs, so that a run that reads the old copy meanwhile (a sign-off or a
# simulation of another step) never finds it missing or half written. Each
# call writes a folder of its own and takes a lock to compare and replace,
# because both grades' steps make the copy side by side.
final = Path(options.out)
final.parent.mkdir(parents=True, exist_ok=True)
out = Path(tempfile.mkdtemp(prefix=final.name + ".new.", dir=final.parent))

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
# Paths name the final folder, not the one being written.
def moved(path):
    return str(final / path) if path.split("/")[0] in FOLDERS else path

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


def same_tree(first, second):
    compare = filecmp.dircmp(first, second)
    if compare.left_only or compare.right_only or compare.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(first, second, compare.common_files, shallow=False)
    if mismatch or errors:
        return False
    return all(same_tree(Path(first) / name, Path(second) / name) for name in compare.common_dirs)


with open(final.with_name(final.name + ".lock"), "w") as lock:
    fcntl.flock(lock, fcntl.LOCK_EX)
    if final.exists() and same_tree(out, final):
        shutil.rmtree(out)
        print(f"copy in {final}, unchanged")
    else:
        if final.exists():
            shutil.rmtree(final)
        out.rename(final)
        print(f"copy in {final}")
