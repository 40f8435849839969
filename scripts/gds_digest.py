#!/usr/bin/env python3
"""MD5 of a GDSII stream with the dates of its library and structure
headers blanked, so that two writes of the same layout compare equal.

Each record is read by its length; the BGNLIB (0x0102) and BGNSTR
(0x0502) records keep their length and type with their dates set to 0.
A stream that ends inside a record, or without ENDLIB, is an error.

usage: gds_digest.py FILE [FILE ...]
"""
import hashlib
import sys

DATED = (b"\x01\x02", b"\x05\x02")
ENDLIB = b"\x04\x00"


def digest(path):
    data = open(path, "rb").read()
    md5 = hashlib.md5()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        record = data[position:position + length]
        if record[2:4] in DATED:
            record = record[:4] + bytes(length - 4)
        md5.update(record)
        position += length
        if record[2:4] == ENDLIB:
            return md5.hexdigest()
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    failed = False
    for path in sys.argv[1:]:
        try:
            print(digest(path), path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
