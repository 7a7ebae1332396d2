#!/usr/bin/env python3
"""Print the SHA-256 of GDS streams with their BGNLIB and BGNSTR dates zeroed, and as they are."""
import argparse
import hashlib
import mmap
import struct
import sys

HEADER, BGNLIB, ENDLIB, BGNSTR = 0x00, 0x01, 0x04, 0x05
DATED = (BGNLIB, BGNSTR)
DATE_BYTES = 24                          # modification and access time, 12 two-byte values


class StreamError(Exception):
    pass


def digests(data):
    undated = hashlib.sha256()
    size = len(data)
    offset = 0
    copied = 0
    records = 0
    dated = 0
    end = None
    while offset < size:
        if size - offset < 4:
            raise StreamError(f'record header cut short at byte {offset}')
        length, kind = struct.unpack_from('>HB', data, offset)
        if length < 4 or length % 2:
            raise StreamError(f'record of length {length} at byte {offset}')
        if offset + length > size:
            raise StreamError(f'record 0x{kind:02x} at byte {offset} runs past the end of the file '
                              f'({length} bytes, {size - offset} left)')
        if records == 0 and kind != HEADER:
            raise StreamError(f'first record is 0x{kind:02x}, not HEADER')
        if kind in DATED:
            if length != 4 + DATE_BYTES:
                raise StreamError(f'record 0x{kind:02x} at byte {offset} has {length - 4} data bytes, '
                                  f'expected {DATE_BYTES}')
            undated.update(data[copied:offset + 4])
            undated.update(bytes(DATE_BYTES))
            copied = offset + length
            dated += 1
        records += 1
        offset += length
        if kind == ENDLIB:
            end = offset
            break
    if end is None:
        raise StreamError(f'no ENDLIB record in {records} records')

    # Writers may pad the last block with zeros after ENDLIB.
    if data[end:].count(0) != size - end:
        raise StreamError(f'data other than zero padding after ENDLIB at byte {end}')
    undated.update(data[copied:])
    return undated.hexdigest(), hashlib.sha256(data).hexdigest(), records, dated


def main():
    parser = argparse.ArgumentParser(description='SHA-256 of GDS streams with their dates zeroed and as they are. '
                                     'A stream that cannot be read to its ENDLIB fails.')
    parser.add_argument('streams', nargs='+')
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.streams:
        try:
            with open(path, 'rb') as handle:
                if handle.seek(0, 2) == 0:
                    raise StreamError('empty file')
                with mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
                    undated, plain, records, dated = digests(data)
        except (OSError, StreamError) as error:
            print(f'gds_digest: {path}: {error}', file=sys.stderr)
            failed += 1
            continue
        print(f'{path}: {records} records, {dated} with dates')
        print(f'  undated  {undated}')
        print(f'  plain    {plain}')
    if failed:
        sys.exit(2)


if __name__ == '__main__':
    main()
