#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_records.py    two GDS streams compared record by record
# ----------------------------------------------------------------------------
#
# The writer stamps the library and every structure with the time at which
# it was written (the 12 date words of each BGNLIB and BGNSTR record), so
# two builds of the same layout differ in those bytes alone. This script
# walks both streams record by record, blanks those date words, and fails
# on any other byte that differs, on a record that differs in length or
# kind, and on a stream that cannot be walked to its ENDLIB record.

import argparse
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}


def fail(message):
    print(f"FAIL gds records: {message}")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description="Compare two GDS streams record by record, dates aside.")
    parser.add_argument("--base", required=True, help="GDS of the earlier release")
    parser.add_argument("--new", required=True, help="GDS of this build")
    parser.add_argument("--flip", type=int, help="bad input: invert the byte at this offset of the new stream")
    return parser.parse_args()


def load(file):
    try:
        with open(file, "rb") as stream:
            return bytearray(stream.read())
    except OSError as error:
        fail(f"cannot read {file} ({error})")


def blank_dates(data, file):
    """Zero the date words in place; return the record count and dated records."""
    position = 0
    count = 0
    dated = 0
    while True:
        if position + 4 > len(data):
            fail(f"{file} ends at byte {position} without an ENDLIB record")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or length % 2 or position + length > len(data):
            fail(f"{file} has a record of length {length} at byte {position}")
        if kind in DATED:
            if length != 28:
                fail(f"{file} has a {DATED[kind]} record of length {length} at byte {position}, not 28")
            data[position + 4:position + 28] = bytes(24)
            dated += 1
        count += 1
        position += length
        if kind == ENDLIB:
            return count, dated, position


def main():
    args = arguments()
    base = load(args.base)
    new = load(args.new)
    if args.flip is not None:
        if not 0 <= args.flip < len(new):
            fail(f"--flip {args.flip} is outside the new stream of {len(new)} bytes")
        new[args.flip] ^= 0xFF
    raw_equal = base == new
    base_count, base_dated, base_end = blank_dates(base, args.base)
    new_count, new_dated, new_end = blank_dates(new, args.new)
    print(f"base {args.base}: {len(base)} bytes, {base_count} records, {base_dated} dated")
    print(f"new  {args.new}: {len(new)} bytes, {new_count} records, {new_dated} dated")
    print(f"byte for byte, dates included: {'equal' if raw_equal else 'different'}")
    if base_count != new_count:
        fail(f"the streams hold {base_count} and {new_count} records")
    if base != new:
        first = next(index for index in range(min(len(base), len(new)))
                     if base[index] != new[index]) if len(base) == len(new) else min(len(base), len(new))
        fail(f"the streams differ outside the date words, first at byte {first}")
    print(f"PASS gds records: {new_count} records equal byte for byte once the date words "
          f"of {new_dated} BGNLIB and BGNSTR records are set aside")


if __name__ == "__main__":
    main()
