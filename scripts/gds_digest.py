#!/usr/bin/env python3
# GDS digest without dates

import hashlib
import struct
import sys

# Record types whose data opens with the modification and access dates
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    offset = 0
    dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_digest: FAIL, {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_digest: FAIL, {path} has a record of {length} bytes at byte {offset}")
        record = data[offset:offset + length]

        # Zero the twelve date fields, since the writer stamps the time of the run
        if kind in DATED_RECORDS:
            if length < 28:
                sys.exit(f"gds_digest: FAIL, {DATED_RECORDS[kind]} at byte {offset} is too short for its dates")
            record = record[:4] + bytes(24) + record[28:]
            dated += 1
        sha.update(record)
        offset += length
        if kind == 0x0400:
            break
    if dated == 0:
        sys.exit(f"gds_digest: FAIL, {path} has no BGNLIB or BGNSTR record")
    return sha.hexdigest(), dated


for path in sys.argv[1:]:
    value, dated = digest(path)
    print(f"{value}  {path}  ({dated} dated records zeroed)")
