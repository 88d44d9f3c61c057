#!/usr/bin/env python3
"""Give every unchanged tracked file the date it had when the build folder last saw it."""

import argparse
import fcntl
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path


def tracked_files(root):
    listing = subprocess.run(["git", "-C", str(root), "ls-files", "-z"], capture_output=True)
    if listing.returncode != 0:
        return None
    return [name for name in listing.stdout.decode().split("\0") if name]


def content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the checkout")
    parser.add_argument("--record", required=True, help="hash and date of each file, kept in the build folder")
    parser.add_argument("--verbose", action="store_true", help="name every file whose date changes or stays new")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    names = tracked_files(root)
    if names is None:
        print(f"restamp: {root} is not a git checkout, every file keeps its date")
        return
    record_path = Path(args.record)
    record_path.parent.mkdir(parents=True, exist_ok=True)

    # Several makes can start together in one checkout, so the record is read and written under a lock.
    with open(record_path.with_suffix(".lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)

        record = {}
        if record_path.exists():
            try:
                record = json.loads(record_path.read_text())
            except ValueError:
                print(f"restamp: {record_path} is unreadable, every file keeps its date", file=sys.stderr)

        restored = 0
        changed = []
        for name in names:
            path = root / name
            if path.is_symlink() or not path.is_file():
                continue
            digest = content_hash(path)
            status = path.stat()
            entry = record.get(name)
            if entry and entry["sha256"] == digest:
                if status.st_mtime_ns != entry["mtime_ns"]:
                    os.utime(path, ns=(status.st_atime_ns, entry["mtime_ns"]))
                    restored += 1
                    if args.verbose:
                        print(f"restamp: {name} back to its recorded date", file=sys.stderr)
                continue

            # New or changed content keeps its new date, so make rebuilds what depends on it.
            if entry:
                changed.append(name)
                if args.verbose:
                    print(f"restamp: {name} changed, keeps its date", file=sys.stderr)
            record[name] = {"sha256": digest, "mtime_ns": status.st_mtime_ns}

        temporary = record_path.with_suffix(".new")
        temporary.write_text(json.dumps(record, indent=0, sort_keys=True) + "\n")
        os.replace(temporary, record_path)

    print(f"restamp: {restored} files given back their recorded date, {len(changed)} changed"
          + (f" ({' '.join(changed[:5])}{' ...' if len(changed) > 5 else ''})" if changed else ""))


if __name__ == "__main__":
    main()
