#!/usr/bin/env python3
"""Write MANIFEST.txt into a hand-off folder: the commit, then each file's size and sha256."""

import hashlib
import subprocess
import sys
from pathlib import Path


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: handoff_manifest.py FOLDER")
    folder = Path(sys.argv[1])
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
    if not files:
        sys.exit(f"handoff_manifest: no files in {folder}")

    # A tree that differs from its commit in tracked files is marked dirty,
    # since the views may then come from sources that no commit holds
    try:
        commit = git("rev-parse", "HEAD")
        changed = git("status", "--porcelain", "--untracked-files=no")
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff_manifest: no commit to name ({error})")
    state = "dirty" if changed else "clean"

    lines = [f"commit {commit} {state}", "bytes\tsha256\tfile"]
    for path in files:
        lines.append(f"{path.stat().st_size}\t{sha256(path)}\t{path.relative_to(folder)}")
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(files)} files from commit {commit[:12]} ({state}) in {folder}/MANIFEST.txt")


if __name__ == "__main__":
    main()
