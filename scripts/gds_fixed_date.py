"""Set every date in a GDS file to 1 January 2000, so that a rebuild of the same layout gives the
same bytes. The library header (BGNLIB) and each structure header (BGNSTR) carry a modification
and an access date. Usage: gds_fixed_date.py FILE (rewritten in place)."""
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATE = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)

path = sys.argv[1]
data = bytearray(open(path, "rb").read())
position = 0
dates = 0
while position < len(data):
    if position + 4 > len(data):
        sys.exit(f"{path}: record header cut short at byte {position}")
    length, kind = struct.unpack_from(">HH", data, position)
    if length < 4:
        sys.exit(f"{path}: record of length {length} at byte {position}")
    if position + length > len(data):
        sys.exit(f"{path}: record at byte {position} runs past the end of the file")
    if kind == ENDLIB:
        break
    if kind in (BGNLIB, BGNSTR):
        if length != 28:
            sys.exit(f"{path}: date record of length {length} at byte {position}")
        data[position + 4:position + 28] = DATE
        dates += 1
    position += length
else:
    sys.exit(f"{path}: no ENDLIB record")
if dates == 0:
    sys.exit(f"{path}: no library or structure header found")
open(path, "wb").write(data)
print(f"{path}: {dates} headers dated 2000-01-01")
