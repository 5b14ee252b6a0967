"""M1 and M2 shapes of the routed signal nets near given windows (ECO helper).

eco_delay_cells.tcl runs this in a subprocess, because OpenROAD's Tcl interface
gives no bounding box of a wire, and decoding every net's wire in Tcl took 749 s
on this block; Python decodes them faster.

Environment:
  ECO_SHAPES_ODB      database to read
  ECO_SHAPES_WINDOWS  file of windows, one "x0 y0 x1 y1" per line, in DBU
  ECO_SHAPES_OUT      file to write, one "net layer x0 y0 x1 y1" per line, in DBU

Segments are written with half their width beyond each end, which is at least
what the router draws. A patch rectangle's four values are read from the wire's
data, since the decoder gives none through this interface.
"""
import os
import sys

import odb


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["ECO_SHAPES_ODB"])
    block = db.getChip().getBlock()
    windows = []
    with open(os.environ["ECO_SHAPES_WINDOWS"]) as handle:
        for line in handle:
            if line.strip():
                windows.append(tuple(int(v) for v in line.split()))
    if not windows:
        raise SystemExit("eco_wire_shapes: no windows")
    reach = (min(w[0] for w in windows), min(w[1] for w in windows),
             max(w[2] for w in windows), max(w[3] for w in windows))
    out = []
    decoded = 0
    dec = odb.dbWireDecoder
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        decoded += 1
        d = dec()
        d.begin(wire)
        layer = None
        half = 0
        prev = None
        while True:
            op = d.next()
            if op == dec.END_DECODE:
                break
            shapes = []
            if op in (dec.PATH, dec.JUNCTION, dec.SHORT):
                layer = d.getLayer()
                half = layer.getWidth() // 2
                prev = None
            elif op == dec.RULE:
                half = max(half, d.getRule().getWidth() // 2)
            elif op in (dec.POINT, dec.POINT_EXT):
                x, y = d.getPoint()[:2]
                if prev is not None:
                    shapes.append((layer.getName(), min(x, prev[0]) - half, min(y, prev[1]) - half,
                                   max(x, prev[0]) + half, max(y, prev[1]) + half))
                prev = (x, y)
            elif op == dec.TECH_VIA:
                via = d.getTechVia()
                x, y = d.getPoint()[:2]
                for vb in via.getBoxes():
                    shapes.append((vb.getTechLayer().getName(), x + vb.xMin(), y + vb.yMin(),
                                   x + vb.xMax(), y + vb.yMax()))
                top = via.getTopLayer()
                layer = via.getBottomLayer() if top.getName() == layer.getName() else top
                half = layer.getWidth() // 2
                prev = (x, y)
            elif op == dec.VIA:
                raise SystemExit("eco_wire_shapes: generated via in " + net.getName() + " is not read here")
            elif op == dec.RECT:
                j = d.getJunctionId()
                r = [wire.getData(j + k) for k in range(4)]
                shapes.append((layer.getName(), prev[0] + r[0], prev[1] + r[1], prev[0] + r[2], prev[1] + r[3]))
            elif op in (dec.ITERM, dec.BTERM):
                pass
            else:
                raise SystemExit("eco_wire_shapes: decoder operation %d in %s is not read here" % (op, net.getName()))
            for s in shapes:
                if s[0] in ("M1", "M2") and overlaps(s[1:], reach) and any(overlaps(s[1:], w) for w in windows):
                    out.append("%s %s %d %d %d %d" % ((net.getName(),) + s))
    with open(os.environ["ECO_SHAPES_OUT"], "w") as handle:
        handle.write("\n".join(out) + ("\n" if out else ""))
    print("eco_wire_shapes: %d windows, %d wires decoded, %d shapes" % (len(windows), decoded, len(out)))


if __name__ == "__main__":
    main()
