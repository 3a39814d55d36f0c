#!/usr/bin/env python3
# ============================================================================
# manifest.py : file list, sources and checksums of the hand-off
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys


def checksum(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


# Each line of the list is "path | generator | note", the path relative to
# the hand-off folder.
def read_list(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 3 or not fields[0] or not fields[1]:
                sys.exit("manifest.py: %s line %d is not 'path | generator | note': %s" % (path, number, line))
            entries.append(fields)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--list", required=True, help="expected files")
    parser.add_argument("--optional", action="append", default=[],
                        help="listed path that may be absent, noted as such")
    parser.add_argument("--folders", nargs="+", required=True,
                        help="folders under the root whose every file must be listed")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    entries = read_list(arguments.list)
    listed = {path for path, _, _ in entries}

    # ------------------------------------------------------------ source

    commit = git("rev-parse", "HEAD").strip()
    changes = [line[3:] for line in git("status", "--porcelain").splitlines()]
    if changes:
        tree = "dirty, %d changed or new files: %s" % (len(changes), ", ".join(changes[:8]))
        if len(changes) > 8:
            tree += ", ..."
    else:
        tree = "clean"

    # ------------------------------------------------------------ files

    rows = []
    missing = []
    for path, generator, note in entries:
        full = os.path.join(arguments.root, path)
        if os.path.isfile(full):
            rows.append((path, str(os.path.getsize(full)), checksum(full), generator, note))
        elif path in arguments.optional:
            rows.append((path, "-", "absent", generator, note))
        else:
            rows.append((path, "-", "MISSING", generator, note))
            missing.append(path)

    unlisted = []
    for folder in arguments.folders:
        for parent, subfolders, files in os.walk(os.path.join(arguments.root, folder)):
            subfolders.sort()
            for name in sorted(files):
                path = os.path.relpath(os.path.join(parent, name), arguments.root)
                if path not in listed:
                    rows.append((path, str(os.path.getsize(os.path.join(parent, name))), "UNLISTED", "-", "-"))
                    unlisted.append(path)

    with open(arguments.output, "w") as handle:
        handle.write("# vinita-bfx hand-off\n")
        handle.write("# commit %s, working tree %s\n" % (commit, tree))
        handle.write("path\tbytes\tsha256\tgenerator\tnote\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    present = len(entries) - len(missing) - sum(1 for path in arguments.optional if path in listed
                                                and not os.path.isfile(os.path.join(arguments.root, path)))
    print("manifest: %d files listed, %d present, %d missing, %d unlisted, commit %s, tree %s"
          % (len(entries), present, len(missing), len(unlisted), commit[:12], tree.split(",")[0]))
    for path in missing:
        print("MISSING %s" % path)
    for path in unlisted:
        print("UNLISTED %s" % path)
    return 1 if missing or unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
