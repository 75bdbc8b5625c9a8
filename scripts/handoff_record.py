"""Sizes and SHA-256 checksums of the hand-off's large views, as a table for the release record.

python3 scripts/handoff_record.py FILE...
"""
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def main():
    files = [Path(name) for name in sys.argv[1:]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print(f"missing: {' '.join(missing)}")
        return 1
    names = [path.name if path.parent.name != "parasitics" else f"parasitics/{path.name}" for path in files]
    width = max(len(name) for name in names)
    rule = f"{'=' * width}  {'=' * 13}  {'=' * 64}"
    print(rule)
    print(f"{'file':{width}s}  {'bytes':>13s}  sha256")
    print(rule)
    for name, path in zip(names, files):
        print(f"{name:{width}s}  {path.stat().st_size:13,d}  {digest(path)}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
