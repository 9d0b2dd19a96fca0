#!/usr/bin/env python3
"""Rewrites a stamp only when the content of its inputs changes."""

import hashlib
import sys
from pathlib import Path


def files(paths):
    for path in map(Path, paths):
        if path.is_dir():
            yield from sorted(item for item in path.rglob("*") if item.is_file() and "__pycache__" not in item.parts)
        elif path.is_file():
            yield path
        else:
            sys.exit(f"content_stamp: no such input: {path}")


def main():
    stamp, *inputs = sys.argv[1:]
    lines = [f"{path} {hashlib.sha256(path.read_bytes()).hexdigest()}" for path in files(inputs)]
    digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    stamp = Path(stamp)
    if stamp.is_file() and stamp.read_text().strip() == digest:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(digest + "\n")
    stamp.with_suffix(".inputs").write_text("\n".join(lines) + "\n")
    print(f"{stamp}: inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
