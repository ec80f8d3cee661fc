#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_digest.py    SHA-256 of a GDS with its time stamps cleared
# ---------------------------------------------------------------------------
"""Prints the SHA-256 of each GDS file as written, and with the modification
and access times of its library and cell records set to zero, so that two
streams of one layout written at different times give the same digest.
With --check LIST it compares files with a recorded list instead: each line
holds a digest, a path and, for a GDS, the word cleared."""

import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def digests(path):
    raw = hashlib.sha256()
    cleared = hashlib.sha256()
    stamps = 0
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                sys.exit(f"FAIL {path}: record header cut short")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                sys.exit(f"FAIL {path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                sys.exit(f"FAIL {path}: record cut short")
            raw.update(header + body)
            if kind in (BGNLIB, BGNSTR):
                if len(body) != 24:
                    sys.exit(f"FAIL {path}: time stamp record of {len(body)} bytes")
                body = bytes(24)
                stamps += 1
            cleared.update(header + body)
            if kind == 0x0400:
                break
    if stamps == 0:
        sys.exit(f"FAIL {path}: no library or cell record")
    return raw.hexdigest(), cleared.hexdigest(), stamps


def check(listing):
    failed = 0
    count = 0
    for line in open(listing):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) not in (2, 3) or (len(fields) == 3 and fields[2] != "cleared"):
            sys.exit(f"FAIL {listing}: cannot read the line '{line.strip()}'")
        recorded, path = fields[:2]
        if len(fields) == 3:
            found = digests(path)[1]
        else:
            with open(path, "rb") as stream:
                found = hashlib.sha256(stream.read()).hexdigest()
        count += 1
        same = found == recorded
        failed += not same
        print(f"{'same' if same else 'DIFFERS'}  {path}{' (time stamps cleared)' if len(fields) == 3 else ''}  {found}")
    if count == 0:
        sys.exit(f"FAIL {listing}: no digest listed")
    if failed:
        sys.exit(f"FAIL {failed} of {count} files differ from the record")
    print(f"PASS {count} of {count} files equal the record")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py GDS... | --check LIST")
    if sys.argv[1] == "--check":
        check(sys.argv[2])
        return
    for path in sys.argv[1:]:
        raw, cleared, stamps = digests(path)
        print(f"{raw}  {path}")
        print(f"{cleared}  {path} (time stamps of {stamps} records cleared)")


if __name__ == "__main__":
    main()
