#!/usr/bin/env python3
# ------------------------------------------------------------------
# restore_dates.py   Keep source dates across fresh checkouts
# ------------------------------------------------------------------
"""Give each tracked file the date it had when its content was first seen.

The flow decides by file dates what to rebuild, and a fresh checkout
dates every file anew. The record in build/ keeps, for each tracked
file, its content hash and the date that went with it; a file whose
content is unchanged gets that date back, and a changed file keeps its
new date and is recorded. A stage then runs again only when the
content of its inputs has changed.
"""

import hashlib
import os
import subprocess
import sys

RECORD = os.path.join("build", "source_dates.tsv")


def tracked_files():
    out = subprocess.run(["git", "ls-files", "-z"], check=True,
                         capture_output=True).stdout
    return [name for name in out.decode().split("\0") if name]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha1(handle.read()).hexdigest()


def main():
    record = {}
    if os.path.exists(RECORD):
        with open(RECORD) as handle:
            for line in handle:
                path, sha, stamp = line.rstrip("\n").split("\t")
                record[path] = (sha, int(stamp))

    restored = 0
    for path in tracked_files():
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        sha = digest(path)
        known = record.get(path)
        if known and known[0] == sha:
            if os.stat(path).st_mtime_ns != known[1]:
                os.utime(path, ns=(known[1], known[1]))
                restored += 1
        else:
            record[path] = (sha, os.stat(path).st_mtime_ns)

    os.makedirs(os.path.dirname(RECORD), exist_ok=True)
    with open(RECORD + ".new", "w") as handle:
        for path in sorted(record):
            sha, stamp = record[path]
            handle.write(f"{path}\t{sha}\t{stamp}\n")
    os.replace(RECORD + ".new", RECORD)
    print(f"restore_dates: {restored} dates restored", file=sys.stderr)


if __name__ == "__main__":
    main()
