#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_manifest.py : build headers and digests of the hand-off views
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import sys

HEADER_MARK = "Hand-off view of"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def build_lines(args, database_digest):
    built = "commit %s" % args.commit
    if args.changes:
        built += " with uncommitted changes"
    if args.run:
        built += " (run %s)" % args.run
    return ["%s %s from %s (SHA-256 %s)," % (HEADER_MARK, args.top, os.path.basename(args.database),
                                            database_digest[:16]),
            "built in the checkout of %s." % built,
            "Edits are lost when the views are made again."]


# The layout tool opens Liberty and LEF with one comment line of its own,
# so the build header goes right after it.
def add_header(path, lines, opening, closing):
    with open(path) as handle:
        text = handle.readlines()
    if not text:
        raise ValueError("%s is empty" % path)
    if any(HEADER_MARK in line for line in text[:12]):
        raise ValueError("%s already holds a build header" % path)
    first = 1 if text[0].lstrip().startswith(opening.strip()[:1]) else 0
    if closing:
        block = ["%s\n" % opening] + ["   %s\n" % line for line in lines] + ["%s\n" % closing]
    else:
        block = ["%s %s\n" % (opening, line) for line in lines]
    with open(path, "w") as handle:
        handle.writelines(text[:first] + block + text[first:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--changes", default="")
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    if not args.commit or args.commit == "unknown":
        print("view manifest: the checkout's commit is unknown, so the views cannot name their build",
              file=sys.stderr)
        return 1
    try:
        database_digest = digest(args.database)
        lines = build_lines(args, database_digest)

        # Headers of the text views
        for corner in ("slow", "fast"):
            add_header(os.path.join(args.dir, "%s_%s.lib" % (args.top, corner)), lines, "/*", "*/")
        add_header(os.path.join(args.dir, "%s.lef" % args.top), lines, "#", "")
        for corner in ("slow", "fast"):
            add_header(os.path.join(args.dir, "%s_%s.clocks" % (args.top, corner)), lines, "#", "")

        # Digest of every view
        names = sorted(name for name in os.listdir(args.dir)
                       if not name.endswith(".log") and name != "manifest.txt" and not name.startswith("."))
        rows = [(digest(os.path.join(args.dir, name)), os.path.getsize(os.path.join(args.dir, name)), name)
                for name in names]
    except (OSError, ValueError) as error:
        print("view manifest: %s" % error, file=sys.stderr)
        return 1

    with open(os.path.join(args.dir, "manifest.txt"), "w") as handle:
        handle.write("# %s\n" % ("-" * 76))
        handle.write("# manifest.txt : hand-off views and their digests\n")
        handle.write("# %s\n\n" % ("-" * 76))
        for line in lines:
            handle.write("# %s\n" % line)
        handle.write("\n")
        handle.write("%-12s %s\n" % ("commit", args.commit))
        handle.write("%-12s %s\n" % ("changes", "uncommitted changes to tracked files" if args.changes else "none"))
        handle.write("%-12s %s\n" % ("run", args.run or "not given"))
        handle.write("%-12s %s %s\n\n" % ("database", database_digest, os.path.basename(args.database)))
        for sha, size, name in rows:
            handle.write("%s %12d  %s\n" % (sha, size, name))
    print("manifest: %d views, commit %s%s%s" % (len(rows), args.commit, " (changed tree)" if args.changes else "",
                                                 ", run %s" % args.run if args.run else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
