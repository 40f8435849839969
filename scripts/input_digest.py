#!/usr/bin/env python3
# ============================================================================
# input_digest.py : content digest of a flow stage's inputs
# ============================================================================

import argparse
import hashlib
import os


def input_name(path, root):
    # Only the name inside the repository counts, so that a checkout at
    # another path gives the same digest. A file outside it (partition views
    # given as PARTITION) is known by its file name and its content.
    relative = os.path.relpath(path, root)
    if relative == os.pardir or relative.startswith(os.pardir + os.sep):
        return "outside/" + os.path.basename(path)
    return relative.replace(os.sep, "/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("digest_path")
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    entries = []
    for path in {os.path.abspath(path) for path in args.inputs}:
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                content = hashlib.sha256(handle.read()).digest()
        else:
            content = b"missing"
        entries.append((input_name(path, root), content))

    digest = hashlib.sha256()
    for name, content in sorted(entries):
        digest.update(name.encode() + b"\0" + content)
    text = digest.hexdigest() + "\n"

    # Rewritten only on a change, so that make sees the content, not the
    # date. The new file is renamed into place, because CI runs two makes
    # on one build folder and either may read it while the other writes.
    old = None
    if os.path.isfile(args.digest_path):
        with open(args.digest_path) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(args.digest_path), exist_ok=True)
        partial = "%s.%d" % (args.digest_path, os.getpid())
        with open(partial, "w") as handle:
            handle.write(text)
        os.replace(partial, args.digest_path)
    print(args.digest_path)


if __name__ == "__main__":
    main()
