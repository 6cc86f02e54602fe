#!/usr/bin/env python3
"""Checks that two builds hold the same release: final DEF and netlist byte
for byte, GDS record by record with the library and structure dates left
out. Usage: same_release.py RESULTS_A RESULTS_B (each a results folder
holding 6_final.def, 6_final.v and 6_final.gds)."""
import hashlib
import struct
import sys
from pathlib import Path

DATED = (0x01, 0x05)  # BGNLIB and BGNSTR carry modification and access dates


def gds_digest(path):
    data = path.read_bytes()
    digest = hashlib.sha256()
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {index}")
        length = struct.unpack(">H", data[index:index + 2])[0]
        if length < 4 or index + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {index}")
        record = bytearray(data[index:index + length])
        if record[2] in DATED:
            record[4:] = bytes(length - 4)
        digest.update(record)
        index += length
        if record[2] == 0x04:  # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = Path(sys.argv[1]), Path(sys.argv[2])
    differ = 0
    for name in ("6_final.def", "6_final.v", "6_final.gds"):
        a, b = first / name, second / name
        try:
            if name.endswith(".gds"):
                same = gds_digest(a) == gds_digest(b)
            else:
                same = a.read_bytes() == b.read_bytes()
        except (OSError, ValueError) as error:
            sys.exit(f"same_release: {error}")
        print(f"same_release: {name} {'the same' if same else 'DIFFERS'}")
        differ += not same
    if differ:
        sys.exit(f"same_release: FAIL, {differ} of 3 files differ")
    print("same_release: PASS")


if __name__ == "__main__":
    main()
