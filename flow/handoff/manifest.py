#!/usr/bin/env python3
"""Write the manifest of the hand-off views: each file with its size, checksum, stage and script, and the commit."""

import argparse
import hashlib
import os
import subprocess
import sys

FORMATS = {
    ".gds": "GDSII",
    ".lef": "LEF",
    ".lib": "Liberty",
    ".v": "Verilog",
    ".spef": "SPEF",
    ".sdc": "SDC",
}


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="folder of the views")
    parser.add_argument("--out", required=True, help="manifest to write")
    parser.add_argument("--layout-source", help="folder with the COMMIT and uncommitted.diff of a layout made elsewhere")
    parser.add_argument("entries", nargs="+", help="FILE:STAGE:SCRIPT, FILE relative to the root")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    dirty = git("status", "--porcelain", "--untracked-files=normal") != ""

    # Routed databases copied in from another build say where they came from.
    layout = None
    if args.layout_source and os.path.isfile(os.path.join(args.layout_source, "COMMIT")):
        with open(os.path.join(args.layout_source, "COMMIT")) as source:
            layout_commit = source.read().strip()
        changed = []
        diff = os.path.join(args.layout_source, "uncommitted.diff")
        if os.path.isfile(diff):
            with open(diff) as source:
                changed = [line.split()[-1][2:] for line in source if line.startswith("diff --git ")]
        layout = (layout_commit, changed)

    records = []
    for entry in args.entries:
        parts = entry.split(":")
        if len(parts) != 3:
            sys.exit(f"manifest: '{entry}' is not FILE:STAGE:SCRIPT")
        name, stage, script = parts
        path = os.path.join(args.root, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"manifest: {path} is missing or empty")
        if not os.path.isfile(script):
            sys.exit(f"manifest: no script {script}")
        extension = os.path.splitext(name)[1]
        if extension not in FORMATS:
            sys.exit(f"manifest: no format for {name}")
        records.append((name, FORMATS[extension], stage, script, os.path.getsize(path), checksum(path)))

    with open(args.out + ".part", "w") as out:
        out.write(f'commit = "{commit}{"-dirty" if dirty else ""}"\n')
        out.write(f"dirty = {'true' if dirty else 'false'}\n")
        if layout:
            out.write("\n[layout]\n")
            out.write(f'commit = "{layout[0]}"\n')
            out.write("uncommitted = [" + ", ".join(f'"{name}"' for name in layout[1]) + "]\n")
        for name, kind, stage, script, size, digest in records:
            out.write("\n[[file]]\n")
            out.write(f'path = "{name}"\n')
            out.write(f'format = "{kind}"\n')
            out.write(f'stage = "{stage}"\n')
            out.write(f'script = "{script}"\n')
            out.write(f"bytes = {size}\n")
            out.write(f'sha256 = "{digest}"\n')
    os.replace(args.out + ".part", args.out)
    print(f"manifest: {len(records)} files at {commit[:12]}{' (dirty tree)' if dirty else ''} in {args.out}")


if __name__ == "__main__":
    main()
