#!/usr/bin/env python3
"""Compares two GDS files record by record, with the creation and access
dates of the library and of each structure set aside, since the writer stamps
them with the time of the run. Fails on any other difference, on a record cut
short, or on files of different record counts.

Usage: gds_compare.py REFERENCE NEW
"""
import sys

DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        yield position, data[position + 2], data[position + 4:position + length]
        position += length


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reference, new = sys.argv[1], sys.argv[2]
    count = 0
    dates = 0
    for first, second in zip(records(reference), records(new), strict=True):
        count += 1
        if first[1] != second[1] or len(first[2]) != len(second[2]):
            sys.exit(f"record {count} differs in kind or length (byte {first[0]} of {reference})")
        if first[2] != second[2]:
            if first[1] in DATED_RECORDS:
                dates += 1
            else:
                sys.exit(f"record {count} differs (byte {first[0]} of {reference})")
    print(f"gds_compare: {count} records the same, {dates} of them but for their dates")


if __name__ == "__main__":
    main()
