#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import pathlib
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("--run", required=True)
arguments = parser.parse_args()

folder = arguments.folder
if not folder.is_dir():
    sys.exit(f"handoff_manifest: no folder {folder}")

# Name the commit, and say whether the checkout had changes
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
if commit.returncode != 0:
    sys.exit("handoff_manifest: not in a git checkout")
status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
state = "clean" if not status.stdout.strip() else "with uncommitted changes"

# Hash every file but the manifest
manifest = folder / "MANIFEST.tsv"
files = sorted(path for path in folder.rglob("*") if path.is_file() and path != manifest)
if not files:
    sys.exit(f"handoff_manifest: {folder} is empty")
lines = [
    f"# commit\t{commit.stdout.strip()}\t{state}",
    f"# run\t{arguments.run}",
    "path\tbytes\tsha256",
]
for path in files:
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    lines.append(f"{path.relative_to(folder)}\t{path.stat().st_size}\t{digest.hexdigest()}")
    print(f"handoff_manifest: {path.relative_to(folder)}")
manifest.write_text("\n".join(lines) + "\n")
print(f"handoff_manifest: {len(files)} files in {manifest}, commit {commit.stdout.strip()[:7]} ({state}), run {arguments.run}")
