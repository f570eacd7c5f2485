#!/usr/bin/env python3
"""Carry the build's view of the sources from one checkout to the next.

make decides by dates, and a new checkout dates every file anew, so a build
folder that outlives its checkout would be rebuilt from the start. 'save'
records the content hash and modification time of every tracked file, and
'restore' gives each tracked file whose content still matches its recorded
time back. Changed files keep their new dates, so make redoes exactly the
stages that read them.

    tools/source_times.py save build/source_times.json
    tools/source_times.py restore build/source_times.json
"""
import hashlib
import json
import os
import subprocess
import sys


def tracked_files(root):
    output = subprocess.run(["git", "ls-files", "-z"], cwd=root, check=True,
                            capture_output=True).stdout.decode()
    return [name for name in output.split("\0") if name]


def content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def save(root, record_path):
    record = {}
    if os.path.exists(record_path):
        with open(record_path) as handle:
            record = json.load(handle)
    for name in tracked_files(root):
        path = os.path.join(root, name)
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        digest = content_hash(path)
        entry = record.get(name)
        # An unchanged file keeps the time that the build folder knows
        if entry is None or entry[0] != digest:
            record[name] = [digest, os.stat(path).st_mtime_ns]
    os.makedirs(os.path.dirname(os.path.abspath(record_path)), exist_ok=True)
    with open(record_path + ".tmp", "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(record_path + ".tmp", record_path)
    print(f"source_times: {len(record)} files recorded in {record_path}")


def restore(root, record_path):
    if not os.path.exists(record_path):
        print(f"source_times: no record at {record_path}, every stage follows the checkout's dates")
        return
    with open(record_path) as handle:
        record = json.load(handle)
    kept = changed = new = 0
    for name in tracked_files(root):
        path = os.path.join(root, name)
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        entry = record.get(name)
        if entry is None:
            new += 1
        elif entry[0] == content_hash(path):
            os.utime(path, ns=(entry[1], entry[1]))
            kept += 1
        else:
            changed += 1
    print(f"source_times: {kept} files given their recorded dates, {changed} changed, {new} new")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("save", "restore"):
        sys.exit(__doc__)
    root = subprocess.run(["git", "rev-parse", "--show-toplevel"], check=True,
                          capture_output=True, text=True).stdout.strip()
    if sys.argv[1] == "save":
        save(root, sys.argv[2])
    else:
        restore(root, sys.argv[2])


if __name__ == "__main__":
    main()
