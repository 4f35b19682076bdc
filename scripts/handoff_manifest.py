#!/usr/bin/env python3
"""Writes the manifest of the hand-off folder: every file with its size and SHA-256, the commit and the run."""
import argparse
import datetime
import hashlib
import os
import socket
import subprocess
import sys
from pathlib import Path

NAME = "MANIFEST"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--build", required=True, help="the build folder of the run")
    parser.add_argument("--goals", required=True, help="the make goals of the run")
    parser.add_argument("--layout", action="append", default=[], type=Path, help="a final layout that the run read")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tracked = [line[3:] for line in changes if not line.startswith("??")]
    untracked = [line[3:] for line in changes if line.startswith("??")]
    if not changes:
        tree = "clean"
    else:
        tree = f"not clean: {len(tracked)} tracked files changed, {len(untracked)} untracked"

    files = sorted(path for path in args.folder.rglob("*") if path.is_file() and path.name != NAME)
    if not files:
        print(f"FAIL {args.folder} holds no files")
        return 1

    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
    lines = [f"commit   {commit}",
             f"tree     {tree}"]
    lines += [f"changed  {name}" for name in tracked]
    lines += [f"untracked {name}" for name in untracked]
    lines += [f"run      make {args.goals} on {socket.gethostname()}, finished {now}",
              f"build    {os.path.abspath(args.build)}"]
    for layout in args.layout:
        if not layout.exists():
            print(f"FAIL no layout {layout}")
            return 1
        lines.append(f"layout   {layout} sha256 {sha256(layout)}")
    lines += ["", f"{'bytes':>12}  {'sha256':<64}  file"]
    for path in files:
        lines.append(f"{path.stat().st_size:>12}  {sha256(path)}  {path.relative_to(args.folder)}")
    lines.append("")
    lines.append(f"{len(files)} files")
    (args.folder / NAME).write_text("\n".join(lines) + "\n")
    print(f"{args.folder / NAME}: {len(files)} files, commit {commit[:12]}, tree {tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
