#!/usr/bin/env python3
"""Compare the outputs of two builds of one level, file by file.

Databases, DEF, netlists, LEF and Liberty must be equal byte for byte. A
GDS is compared with the dates of its library and structure records left
out, and a SPEF with its *DATE line left out, since those carry the time of
writing. Exits 1 when a file differs or is missing in either build.
"""

import argparse
import hashlib
import sys
from pathlib import Path

# GDSII record types whose payload is only dates: BGNLIB and BGNSTR
DATE_RECORDS = (b"\x01\x02", b"\x05\x02")


def gds_digest(path):
    data = path.read_bytes()
    digest = hashlib.sha256()
    index = 0
    while index < len(data):
        length = int.from_bytes(data[index:index + 2], "big")
        if length < 4 or index + length > len(data):
            raise ValueError(f"{path}: broken record at byte {index}")
        record = data[index:index + length]
        if record[2:4] in DATE_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        index += length
        if record[2:4] == b"\x04\x00":  # ENDLIB
            break
    return digest.hexdigest()


def spef_digest(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    if path.suffix == ".spef":
        return spef_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("files", nargs="+", help="file names inside each build folder")
    arguments = parser.parse_args()
    differ = 0
    for name in arguments.files:
        paths = [arguments.first / name, arguments.second / name]
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            print(f"{name:24s} MISSING {' '.join(missing)}")
            differ += 1
            continue
        try:
            first, second = (digest(path) for path in paths)
        except ValueError as error:
            print(f"{name:24s} UNREADABLE {error}")
            differ += 1
            continue
        same = first == second
        print(f"{name:24s} {first[:12]} {second[:12]} {'same' if same else 'DIFFERENT'}")
        differ += not same
    print(f"compare: {len(arguments.files) - differ} of {len(arguments.files)} files equal")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
