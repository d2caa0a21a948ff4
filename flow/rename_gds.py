# ============================================================================
#  rename_gds.py       Stream copy with the top cell renamed
# ============================================================================
import os
import struct
import sys

import klayout.db as db

source, target, old, new = sys.argv[1:5]

# Only the name records change, so every other byte of the stream, the
# dates of the commit among them, stays as the flow wrote it. Each record
# starts with its length and its type in two 16-bit words, and a string is
# padded with a zero byte to an even length.
STRNAME, SNAME = 0x0606, 0x1206
BGNSTR, ENDLIB = 0x0502, 0x0400


def padded(name):
    text = name.encode("ascii")
    return text + b"\0" * (len(text) % 2)


with open(source, "rb") as stream:
    data = stream.read()

pieces = []
renamed = {STRNAME: 0, SNAME: 0}
cells = 0
offset = 0
start = 0
ended = False
while offset + 4 <= len(data):
    length, kind = struct.unpack_from(">HH", data, offset)
    if length < 4 or length % 2 or offset + length > len(data):
        break
    if kind in renamed and data[offset + 4:offset + length].rstrip(b"\0") == old.encode("ascii"):
        body = padded(new)
        pieces += [data[start:offset], struct.pack(">HH", 4 + len(body), kind), body]
        start = offset + length
        renamed[kind] += 1
    cells += kind == BGNSTR
    offset += length
    if kind == ENDLIB:
        ended = True
        break
pieces.append(data[start:])

failures = []
if not ended:
    failures.append(f"record at byte {offset} of {source} not understood")
if renamed[STRNAME] != 1:
    failures.append(f"{source} defines {old} {renamed[STRNAME]} times, expected once")
if renamed[SNAME]:
    failures.append(f"{source} places {old} {renamed[SNAME]} times, though it is the top cell")

# Read back
partial = target + ".partial"
if not failures:
    with open(partial, "wb") as stream:
        stream.write(b"".join(pieces))
    after = db.Layout()
    after.read(partial)
    tops = [cell.name for cell in after.top_cells()]
    if tops != [new]:
        failures.append(f"top cells of the copy are {', '.join(tops) or 'none'}, not {new}")
    if after.cells() != cells or after.has_cell(old):
        failures.append(f"the copy holds {after.cells()} cells against {cells}, or still holds {old}")

if failures:
    for failure in failures:
        print(f"FAIL rename_gds: {failure}")
    if os.path.exists(partial):
        os.remove(partial)
    sys.exit(1)
os.replace(partial, target)
print(f"rename_gds: {source} to {target}, top cell {old} renamed {new}, {after.cells()} cells")
