#!/usr/bin/env python3
"""Give unchanged source files back the dates of the build that used them.

make compares dates, but a checkout laid anew gives every file a new date,
so that every stage would be redone. This script keeps, in the build folder,
the content hash and date of each file that git tracks. A file whose content
is what the record holds gets the recorded date back; a new or changed file
keeps its own date, which makes the stages that read it run again, and the
record takes it. An empty build folder starts an empty record.

Usage: keep_dates.py BUILD_DIR
"""

import hashlib
import json
import os
import subprocess
import sys


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    return [name for name in listing.decode().split("\0") if name and os.path.isfile(name)]


def content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: keep_dates.py BUILD_DIR")
    build_dir = sys.argv[1]
    if not os.path.isdir(build_dir):
        return
    record_path = os.path.join(build_dir, ".source_dates.json")
    try:
        with open(record_path) as handle:
            record = json.load(handle)
    except FileNotFoundError:
        record = {}

    restored = 0
    updated = {}
    for path in tracked_files():
        digest = content_hash(path)
        status = os.stat(path)
        kept = record.get(path)
        if kept and kept["sha256"] == digest:
            if status.st_mtime_ns != kept["mtime_ns"]:
                os.utime(path, ns=(status.st_atime_ns, kept["mtime_ns"]))
                restored += 1
            updated[path] = kept
        else:
            updated[path] = {"sha256": digest, "mtime_ns": status.st_mtime_ns}

    if updated != record:
        temporary = record_path + ".part"
        with open(temporary, "w") as handle:
            json.dump(updated, handle, indent=0, sort_keys=True)
        os.replace(temporary, record_path)
    if restored:
        print(f"keep_dates: {restored} unchanged files given back the dates of the last build", file=sys.stderr)


if __name__ == "__main__":
    main()
