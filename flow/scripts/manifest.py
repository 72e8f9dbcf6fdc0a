#!/usr/bin/env python3
"""Copy the hand-off files into one folder and write its manifest."""

import argparse
import datetime
import hashlib
import os
import shutil
import subprocess
import sys


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def checkout_commit():
    """HEAD, marked -dirty when a tracked file differs from it."""
    commit = git("rev-parse", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        commit += "-dirty"
    return commit


def source_commit(path, checkout):
    """Last commit of a tracked file, marked -modified when it differs from
    that commit. A file outside git was made by the run, from the checkout."""
    if subprocess.run(["git", "ls-files", "--error-unmatch", path], capture_output=True).returncode != 0:
        return None
    commit = git("log", "-1", "--format=%H", "--", path)
    if subprocess.run(["git", "diff", "--quiet", "HEAD", "--", path]).returncode != 0:
        commit += "-modified"
    return commit


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--run", required=True, help="name of the run that made the build files")
    parser.add_argument("--manifest", default="MANIFEST.tsv")
    parser.add_argument("entries", nargs="+", metavar="DEST=SOURCE",
                        help="file in the folder and where it comes from; an empty SOURCE names a file already written there")
    args = parser.parse_args()

    # Every source must be there and hold something before anything is copied.
    entries = []
    problems = []
    for entry in args.entries:
        destination, separator, source = entry.partition("=")
        if not separator or not destination or os.path.isabs(destination) or ".." in destination.split("/"):
            problems.append(f"{entry}: not DEST=SOURCE with DEST inside the folder")
            continue
        path = source or os.path.join(args.out, destination)
        if not os.path.isfile(path):
            problems.append(f"{destination}: {path} is missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{destination}: {path} is empty")
        entries.append((destination, source))
    destinations = [destination for destination, _ in entries]
    for destination in sorted(set(destinations)):
        if destinations.count(destination) > 1:
            problems.append(f"{destination}: named {destinations.count(destination)} times")
    if problems:
        for problem in problems:
            print(f"manifest: {problem}", file=sys.stderr)
        sys.exit(f"manifest: {len(problems)} of {len(args.entries)} files not handed off")

    checkout = checkout_commit()
    rows = []
    for destination, source in entries:
        target = os.path.join(args.out, destination)
        if source:
            os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
            shutil.copy2(source, target)
        commit = source_commit(source, checkout) if source else None
        run = "repository" if commit else args.run
        rows.append((destination, source or "(written by the hand-off)", run, commit or checkout,
                     os.path.getsize(target), sha256(target)))

    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    with open(os.path.join(args.out, args.manifest), "w", encoding="utf-8") as handle:
        handle.write(f"# Hand-off of run {args.run} from checkout {checkout}, written {written} by flow/scripts/manifest.py\n")
        handle.write("# Files made by the flow carry the run's name and the commit checked out at hand-off.\n")
        handle.write("# Committed files carry their own last commit, marked -modified where the checkout differs.\n")
        handle.write("file\tsource\trun\tcommit\tbytes\tsha256\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"manifest: {len(rows)} files in {args.out}, run {args.run}, checkout {checkout}")


if __name__ == "__main__":
    main()
