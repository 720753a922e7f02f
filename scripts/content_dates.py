#!/usr/bin/env python3
"""Dates of the sources follow their content, not their checkout.

Make, and the flow's own Makefile under it, redo a step when an input is
newer than its result. A checkout laid anew gives every file a new date, so
a kept build folder would be rebuilt from synthesis although nothing
changed. This script keeps, in the build folder, each tracked file's content
hash and the date that it had when that content was first seen:

- same content as recorded: the file gets the recorded date back;
- new or changed content: its present date is recorded, and moved to now if
  it is older than the recorded one, so that every step that reads it is
  redone.

Only the file's last recorded content counts: a file that returns to an
earlier content is treated as changed.

  content_dates.py RECORD [ROOT]     the Makefile runs it at its start
  content_dates.py --self-test       the cases above in a scratch folder
"""

import hashlib
import json
import os
import subprocess
import sys
import tempfile
import time


def tracked_files(root):
    """Files under version control, or every file outside build/ and .git."""
    try:
        listing = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True,
                                 capture_output=True).stdout.decode()
        return [name for name in listing.split("\0") if name]
    except (OSError, subprocess.CalledProcessError):
        names = []
        for folder, subfolders, files in os.walk(root):
            subfolders[:] = [s for s in subfolders if s not in (".git", "build")]
            for name in files:
                names.append(os.path.relpath(os.path.join(folder, name), root))
        return names


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def update(record_path, root):
    """Restore or record the dates; returns (restored, recorded) counts."""
    try:
        with open(record_path) as handle:
            record = json.load(handle)
    except FileNotFoundError:
        record = {}
    restored = recorded = 0
    now = time.time_ns()
    for name in tracked_files(root):
        path = os.path.join(root, name)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        hash_now = digest(path)
        stat = os.stat(path)
        entry = record.get(name)
        if entry and entry["sha256"] == hash_now:
            if stat.st_mtime_ns != entry["mtime_ns"]:
                os.utime(path, ns=(stat.st_atime_ns, entry["mtime_ns"]))
                restored += 1
            continue
        mtime = stat.st_mtime_ns
        if entry and mtime <= entry["mtime_ns"]:
            mtime = max(now, entry["mtime_ns"] + 1)
            os.utime(path, ns=(stat.st_atime_ns, mtime))
        record[name] = {"sha256": hash_now, "mtime_ns": mtime}
        recorded += 1
    os.makedirs(os.path.dirname(os.path.abspath(record_path)), exist_ok=True)
    scratch = record_path + ".new"
    with open(scratch, "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(scratch, record_path)
    return restored, recorded


def self_test():
    """Fails unless each case gives the date that it must."""
    failures = []
    with tempfile.TemporaryDirectory() as root:
        record = os.path.join(root, "build", "dates.json")
        source = os.path.join(root, "a.v")
        with open(source, "w") as handle:
            handle.write("module a; endmodule\n")
        os.utime(source, ns=(0, 1_000_000_000))
        update(record, root)
        # A new checkout: same content, new date
        os.utime(source, ns=(0, 5_000_000_000))
        update(record, root)
        if os.stat(source).st_mtime_ns != 1_000_000_000:
            failures.append("same content did not get its recorded date back")
        # Changed content with an older date than recorded
        with open(source, "w") as handle:
            handle.write("module a; wire w; endmodule\n")
        os.utime(source, ns=(0, 500_000_000))
        update(record, root)
        if os.stat(source).st_mtime_ns <= 1_000_000_000:
            failures.append("changed content kept a date older than the recorded one")
        # Back to the first content: changed again, so newer still
        before = os.stat(source).st_mtime_ns
        with open(source, "w") as handle:
            handle.write("module a; endmodule\n")
        os.utime(source, ns=(0, 1_000_000_000))
        update(record, root)
        if os.stat(source).st_mtime_ns <= before:
            failures.append("a return to earlier content was not treated as a change")
    for failure in failures:
        print("content_dates self-test FAILED:", failure)
    if not failures:
        print("content_dates self-test passed: 3 cases")
    return 1 if failures else 0


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    root = sys.argv[2] if len(sys.argv) == 3 else "."
    restored, recorded = update(sys.argv[1], root)
    print(f"content dates: {restored} restored, {recorded} recorded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
