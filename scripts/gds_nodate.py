#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_nodate.py  sha256 of a GDS with its date fields left out
# ------------------------------------------------------------------
# The GDS writer stamps the library and each structure (BGNLIB and BGNSTR
# records) with the time it ran, so two builds of the same layout differ in
# those bytes. This hashes every record but the contents of those two, so
# that a rebuild can be compared with the release. It judges nothing.

import hashlib
import sys


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    position = 0
    dated = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        record = data[position + 2]
        if length < 4:
            break
        if record in (0x01, 0x05):
            sha.update(data[position:position + 4])
            dated += 1
        else:
            sha.update(data[position:position + length])
        position += length
    if position != len(data) and any(data[position:]):
        sys.exit(f"gds_nodate: FAIL, {path}: unread bytes from {position}")
    return sha.hexdigest(), dated


for path in sys.argv[1:]:
    value, dated = digest(path)
    print(f"{value}  {path} ({dated} dated records left out)")
