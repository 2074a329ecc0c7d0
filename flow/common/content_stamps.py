#!/usr/bin/env python3
"""Bring the content stamps of the named files up to date.

Usage: content_stamps.py STAMP_DIR FILE...

A file's stamp is STAMP_DIR/rel/FILE.sha256, or STAMP_DIR/abs/FILE.sha256 for an
absolute path, and holds the file's SHA-256. The stamp is written again only when
the sum differs, so its date moves only when the content does. A new stamp takes
the date of its file. Beside each stamp, a .seen file keeps the file's date and
size at the last sum, so that a file left alone is not read again. A missing file
is an error: the run stops and names it.
"""

import hashlib
import os
import sys


def write(path, text):
    temporary = f"{path}.{os.getpid()}"
    with open(temporary, "w") as stream:
        stream.write(text)
    return temporary


def refresh(stamp_dir, name):
    kind = "abs" if name.startswith("/") else "rel"
    stamp = os.path.join(stamp_dir, kind, name.lstrip("/")) + ".sha256"
    seen = stamp[: -len(".sha256")] + ".seen"
    status = os.stat(name)
    key = f"{status.st_mtime_ns} {status.st_size}\n"
    if os.path.isfile(stamp) and os.path.isfile(seen):
        with open(seen) as stream:
            if stream.read() == key:
                return False
    digest = hashlib.sha256()
    with open(name, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    line = digest.hexdigest() + "\n"
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    changed = False
    if not os.path.isfile(stamp):
        temporary = write(stamp, line)
        os.utime(temporary, ns=(status.st_atime_ns, status.st_mtime_ns))
        os.replace(temporary, stamp)
    else:
        with open(stamp) as stream:
            old = stream.read()
        if old != line:
            os.replace(write(stamp, line), stamp)
            changed = True
    os.replace(write(seen, key), seen)
    return changed


def main():
    if len(sys.argv) < 2:
        print("usage: content_stamps.py STAMP_DIR FILE...", file=sys.stderr)
        return 2
    stamp_dir = sys.argv[1]
    missing = [name for name in sys.argv[2:] if not os.path.isfile(name)]
    if missing:
        print("missing input: " + " ".join(missing))
        return 1
    changed = [name for name in sys.argv[2:] if refresh(stamp_dir, name)]
    for name in changed:
        print(f"content changed: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
