#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_digest.py
# Size, checksum and content digest of hand-off views
# ---------------------------------------------------------------------------
# Prints "PATH BYTES SHA256 CONTENT" for each file. The content digest
# leaves out what a rebuild of the same design changes: the dates in a
# GDS's library and structure headers, a SPEF's *DATE line and an SDC's
# comments, which name the commit and the database that the file came
# from. Other views are digested as they are.
import hashlib
import os
import struct
import sys

# GDS record types whose data starts with twelve 16-bit date fields
GDS_DATED = {0x0102, 0x0502}
GDS_DATE_BYTES = 24


def gds_content(path, digest):
    with open(path, "rb") as handle:
        data = handle.read()
    view = memoryview(data)
    position = 0
    start = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {position}")
        if record in GDS_DATED:
            dates = position + 4
            digest.update(view[start:dates])
            digest.update(bytes(min(GDS_DATE_BYTES, length - 4)))
            start = dates + min(GDS_DATE_BYTES, length - 4)
        position += length
        # The library ends with ENDLIB, and any padding after it is not read
        if record == 0x0400:
            break
    digest.update(view[start:position])


def text_content(path, digest, skip):
    with open(path, "rb") as handle:
        for line in handle:
            if not skip(line.strip()):
                digest.update(line)


def content_digest(path):
    digest = hashlib.sha256()
    if path.endswith(".gds"):
        gds_content(path, digest)
    elif path.endswith(".spef"):
        text_content(path, digest, lambda line: line.startswith(b"*DATE"))
    elif path.endswith(".sdc"):
        text_content(path, digest, lambda line: line == b"" or line.startswith(b"#"))
    else:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    status = 0
    for path in sys.argv[1:]:
        try:
            print(path, os.path.getsize(path), file_digest(path), content_digest(path))
        except (OSError, ValueError, struct.error) as error:
            print(f"view_digest.py: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
