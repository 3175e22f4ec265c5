#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its BGNLIB and BGNSTR records zeroed."""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}


def digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    records = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise SystemExit(f"{path}: bad record length {length} at {position}")
        if kind in DATED:
            data[position + 4:position + length] = bytes(length - 4)
        records += 1
        position += length
        if kind == 0x0400:
            break
    return hashlib.sha256(bytes(data[:position])).hexdigest(), records


for path in sys.argv[1:]:
    value, records = digest(path)
    print(f"{value}  {records} records  {path}")
