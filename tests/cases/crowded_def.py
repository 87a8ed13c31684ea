#!/usr/bin/env python3
"""Writes a placed slice DEF of COUNT inverters, for the placed-cell target."""
import sys

count = int(sys.argv[1])
rows = []
for index in range(count):
    x = 1080 + 540 * (index % 1000)
    y = 1080 + 270 * (index // 1000)
    rows.append("- u_inverter%d INVx1_ASAP7_75t_R + PLACED ( %d %d ) N ;" % (index, x, y))
print("VERSION 5.8 ;")
print('DIVIDERCHAR "/" ;')
print('BUSBITCHARS "[]" ;')
print("DESIGN iq_slice ;")
print("UNITS DISTANCE MICRONS 1000 ;")
print("DIEAREA ( 0 0 ) ( 545000 20000 ) ;")
print("COMPONENTS %d ;" % count)
print("\n".join(rows))
print("END COMPONENTS")
print("END DESIGN")
