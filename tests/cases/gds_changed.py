#!/usr/bin/env python3
"""A copy of a GDS with one coordinate of its last XY record moved by one unit, for the GDS comparison."""
import sys

source, target = sys.argv[1], sys.argv[2]
data = bytearray(open(source, "rb").read())
xy = data.rfind(b"\x00\x0c\x10\x03")
if xy < 0:
    sys.exit("no XY record of one point found")
data[xy + 7] ^= 1
open(target, "wb").write(data)
