#!/usr/bin/env python3
"""Write the hand-off manifest: every file's size and SHA-256, and the commit it was built from."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class Refused(Exception):
    pass


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def git(*words):
    result = subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise Refused(f"git {' '.join(words)} ended with {result.returncode}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path)
    parser.add_argument("--root", type=Path, required=True, help="the hand-off folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--note", action="append", default=[])
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = git("status", "--porcelain").splitlines()
        rows = []
        for path in args.files:
            if not path.is_file():
                raise Refused(f"{path} is missing")
            if path.stat().st_size == 0:
                raise Refused(f"{path} is empty")
            try:
                name = path.resolve().relative_to(args.root.resolve())
            except ValueError:
                raise Refused(f"{path} is not in {args.root}") from None
            rows.append((str(name), path.stat().st_size, sha256(path)))
    except (Refused, OSError) as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 1

    state = "clean" if not changed else f"not clean, {len(changed)} paths changed or untracked"
    width = max(len("file"), *(len(name) for name, _, _ in rows))
    lines = ["Concertina-CPE hand-off", "",
             f"Built from commit {commit}, with the work tree {state}.",
             "Written by scripts/handoff_manifest.py.", "",
             f"{'file':<{width}}  {'bytes':>12}  sha256"]
    lines += [f"{name:<{width}}  {size:>12}  {digest}" for name, size, digest in sorted(rows)]
    if args.note:
        lines += ["", "Notes"] + [f"- {note}" for note in args.note]
    args.out.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
