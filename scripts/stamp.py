#!/usr/bin/env python3
# Content stamp for make

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite STAMP only when the hash of the inputs changes, so that "
                    "make redoes a stage on a change of content and never of date.")
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--text", action="append", default=[],
                        help="settings or tool versions that also select the result")
    args = parser.parse_args()

    # hash names and contents
    digest = hashlib.sha256()
    for name in args.files:
        try:
            with open(name, "rb") as f:
                content = f.read()
        except OSError as error:
            print(f"stamp: cannot read {name}: {error.strerror}", file=sys.stderr)
            return 1
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(content).digest())
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    value = digest.hexdigest()

    # keep the old stamp and its date when nothing changed
    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as f:
            old = f.read().strip()
    if old == value:
        return 0
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".tmp", "w") as f:
        f.write(value + "\n")
    os.replace(args.stamp + ".tmp", args.stamp)
    print(f"stamp: {args.stamp} {'new' if old is None else 'changed'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
