#!/usr/bin/env python3
# ============================================================================
# manifest.py : commit, stage and checksum of each hand-off file
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("entries", nargs="+", help="FILE:STAGE:SCRIPT, FILE counted from the root")
    args = parser.parse_args()

    rows = []
    for entry in args.entries:
        name, stage, script = entry.split(":")
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            sys.exit(f"manifest: {path} is missing")
        rows.append((checksum(path), name, stage, script))

    width = max(len(row[1]) for row in rows)
    with open(args.out + ".new", "w") as manifest:
        manifest.write("# sha256, file, stage that wrote it, script\n")
        manifest.write(f"commit {commit()}\n")
        for digest, name, stage, script in rows:
            manifest.write(f"{digest}  {name:<{width}}  {stage:<12} {script}\n")
    os.replace(args.out + ".new", args.out)
    print(f"manifest: {len(rows)} files in {args.out}")


if __name__ == "__main__":
    main()
