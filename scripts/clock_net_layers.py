"""Routed wire length by layer of the nets whose names match a pattern
(run 14: where the clock tree's leaf and level nets lie).

    DB=6_final.odb PATTERN='^clknet_.*leaf' openroad -python -exit scripts/clock_net_layers.py

The length of a path segment counts on the layer of the path; after a via
the path goes on on the via's top layer, so a segment that leaves a via
downwards is counted one layer high. It is a survey, not a check.
"""
import collections
import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DB"])
block = db.getChip().getBlock()
pattern = re.compile(os.environ["PATTERN"])
lengths = collections.Counter()
nets = 0
for net in block.getNets():
    if not pattern.search(net.getName()):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    nets += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if last is not None:
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / block.getDbUnitsPerMicron()
            last = point
        elif op == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer().getName()
        elif op == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer().getName()
if nets == 0:
    print(f"clock_net_layers: FAIL no routed net matches {os.environ['PATTERN']}")
    sys.exit(1)
print(f"clock_net_layers: {nets} nets, " + ", ".join(f"{name} {length:.1f} um" for name, length in sorted(lengths.items())))
