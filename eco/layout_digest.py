"""SHA-1 of each file, with a GDS file's library and structure dates cleared.

KLayout stamps the time of writing into BGNLIB and BGNSTR, so two streams of
one layout differ in those bytes alone.
"""
import hashlib
import struct
import sys


def digest(path):
    h = hashlib.sha1()
    with open(path, 'rb') as handle:
        data = handle.read()
    if not path.endswith('.gds'):
        h.update(data)
        return h.hexdigest()
    position = 0
    while position < len(data):
        length, record_type = struct.unpack('>HH', data[position:position + 4])
        if length < 4:
            raise SystemExit(f'{path}: bad record at byte {position}')
        record = data[position:position + length]
        if record_type in (0x0102, 0x0502):
            record = record[:4] + bytes(length - 4)
        h.update(record)
        position += length
    return h.hexdigest()


for path in sys.argv[1:]:
    print(f'{digest(path)}  {path}')
