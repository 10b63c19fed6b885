#!/usr/bin/env python3
"""Set the modification and access times in a GDSII stream's BGNLIB and BGNSTR records."""

import argparse
import mmap
import os
import shutil
import struct
import sys
import time

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
TWO_BYTE_INTEGER = 0x02
DATED_LENGTH = 28


class NotStream(Exception):
    pass


def timestamp_bytes(epoch):
    moment = time.gmtime(epoch)
    fields = (moment.tm_year, moment.tm_mon, moment.tm_mday,
              moment.tm_hour, moment.tm_min, moment.tm_sec)
    return struct.pack(">12h", *fields, *fields)


def dated_records(data):
    """Offsets of the 24 date bytes of every BGNLIB and BGNSTR, after a walk of the whole stream."""
    size = len(data)
    if size < 4:
        raise NotStream(f"{size} bytes, too short for a record")
    length, kind, datatype = struct.unpack_from(">HBB", data, 0)
    if (length, kind, datatype) != (6, HEADER, TWO_BYTE_INTEGER):
        raise NotStream("the first record is not HEADER")

    offsets = []
    position = 0
    index = 0
    while True:
        if position + 4 > size:
            raise NotStream(f"the stream ends at byte {size} without ENDLIB")
        length, kind, datatype = struct.unpack_from(">HBB", data, position)
        if length < 4 or length % 2:
            raise NotStream(f"record {index} at byte {position} has length {length}")
        if position + length > size:
            raise NotStream(f"record {index} at byte {position} runs past the end of the file")
        if index == 1 and kind != BGNLIB:
            raise NotStream("the second record is not BGNLIB")
        if index > 1 and kind == BGNLIB:
            raise NotStream(f"another BGNLIB at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != DATED_LENGTH or datatype != TWO_BYTE_INTEGER:
                raise NotStream(f"record {index} at byte {position} is a malformed BGNLIB or BGNSTR")
            offsets.append(position + 4)
        position += length
        index += 1
        if kind == ENDLIB:
            break

    # Writers may pad the last block with zeros, as for tape
    if data[position:].strip(b"\0"):
        raise NotStream(f"bytes other than padding follow ENDLIB at byte {position}")
    return offsets


def main():
    parser = argparse.ArgumentParser(
        description="Set the modification and access times of every BGNLIB and BGNSTR "
                    "record in a GDSII stream to one time, keeping every other byte.")
    parser.add_argument("gds", help="GDSII stream file, rewritten in place unless --output is given")
    parser.add_argument("--epoch", type=int, default=os.environ.get("SOURCE_DATE_EPOCH"),
                        help="seconds since 1970 in UTC (default: SOURCE_DATE_EPOCH)")
    parser.add_argument("--output", help="write the result to this file and leave the input alone")
    arguments = parser.parse_args()
    if arguments.epoch is None:
        parser.error("give --epoch or set SOURCE_DATE_EPOCH")
    epoch = arguments.epoch
    if not 0 <= epoch < 2**37:
        parser.error(f"epoch {epoch} is out of range")
    stamp = timestamp_bytes(epoch)

    try:
        with open(arguments.gds, "rb") as handle:
            with mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
                offsets = dated_records(data)
    except (NotStream, ValueError) as error:
        # mmap raises ValueError on an empty file
        print(f"gds_timestamps: {arguments.gds} is not a GDSII stream: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"gds_timestamps: {error}", file=sys.stderr)
        return 1

    # The stream was walked in full before the first write, so a bad file is never half done
    target = arguments.gds
    if arguments.output:
        target = arguments.output
        shutil.copyfile(arguments.gds, target)
    with open(target, "r+b") as handle:
        for offset in offsets:
            handle.seek(offset)
            handle.write(stamp)

    structures = len(offsets) - 1
    date = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(epoch))
    print(f"{target}: library and {structures} structures dated {date} UTC")
    return 0


if __name__ == "__main__":
    sys.exit(main())
