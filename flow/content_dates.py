#!/usr/bin/env python3
# ============================================================================
# content_dates.py
# Tie make's file dates to file content
# ============================================================================
# A checkout laid anew gives every file a new date, while build/ may survive
# from an earlier session. Each tracked file whose content is unchanged since
# it was last seen gets its old date back, so make redoes a stage only when the
# content of its inputs has changed.

import hashlib
import json
import os
import subprocess
import sys


def tracked_files():
    try:
        listing = subprocess.run(["git", "ls-files", "-z"], check=True,
                                 capture_output=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return []
    return [name for name in listing.decode().split("\0") if name and os.path.isfile(name)]


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    record_path = sys.argv[1]
    try:
        with open(record_path) as stream:
            record = json.load(stream)
    except (OSError, ValueError):
        record = {}

    restored = 0
    for path in tracked_files():
        content = digest(path)
        seen = record.get(path)
        if seen and seen["sha256"] == content:
            if os.stat(path).st_mtime != seen["mtime"]:
                os.utime(path, (seen["mtime"], seen["mtime"]))
                restored += 1
        else:
            record[path] = {"sha256": content, "mtime": os.stat(path).st_mtime}

    os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
    with open(record_path + ".new", "w") as stream:
        json.dump(record, stream, indent=0, sort_keys=True)
    os.replace(record_path + ".new", record_path)
    print(f"content dates: {restored} files given their earlier dates")


if __name__ == "__main__":
    main()
