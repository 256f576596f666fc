#!/usr/bin/env python3
"""A committed file whose content is as recorded gets its recorded date back; any other is recorded anew.

make judges stages by date, and a new checkout dates every file when it is laid.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def tracked_files(root):
    try:
        listing = subprocess.run(["git", "ls-files", "-z"], cwd=root, check=True, capture_output=True).stdout
        return [name for name in listing.decode().split("\0") if name]
    except (OSError, subprocess.CalledProcessError):
        names = []
        for folder, subfolders, files in os.walk(root):
            subfolders[:] = [name for name in subfolders if name not in (".git", "build")]
            names.extend(os.path.relpath(os.path.join(folder, name), root) for name in files)
        return names


def content_hash(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="the record of hashes and dates (JSON)")
    parser.add_argument("--root", default=".")
    arguments = parser.parse_args()

    record = {}
    if os.path.exists(arguments.record):
        with open(arguments.record) as handle:
            record = json.load(handle)

    restored = 0
    for name in tracked_files(arguments.root):
        path = os.path.join(arguments.root, name)
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        digest = content_hash(path)
        seen = record.get(name)
        if seen and seen[0] == digest:
            if os.stat(path).st_mtime_ns != seen[1]:
                os.utime(path, ns=(seen[1], seen[1]))
                restored += 1
        else:
            record[name] = [digest, os.stat(path).st_mtime_ns]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.record)), exist_ok=True)
    temporary = arguments.record + ".new"
    with open(temporary, "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(temporary, arguments.record)
    if restored:
        print(f"keep_dates: {restored} unchanged files dated back", file=sys.stderr)


if __name__ == "__main__":
    main()
