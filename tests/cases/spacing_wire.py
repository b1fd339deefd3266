"""Adds one M2 wire to a bank GDS beside a routed M2 wire with free space round both: the edit of the
spacing cases"""
import sys

import klayout.db as db


def add_wire(good, bad, place, what):
    """place(wire box, database units in a nm) gives the new wire's box; the first wire of the bank's
    own shapes, 18 nm wide and 500 nm long or more, whose new wire meets no other metal within 60 nm
    is taken"""
    layout = db.Layout()
    layout.read(good)
    top = layout.cell("kvf_bank")
    m2 = layout.layer(20, 0)
    nm = round(0.001 / layout.dbu)
    metal = db.Region(top.begin_shapes_rec(m2))
    metal.merge()
    for wire in db.Region(top.shapes(m2)).each():
        box = wire.bbox()
        if box.height() != 18 * nm or box.width() < 500 * nm:
            continue
        added = place(box, nm)
        near = metal.interacting(db.Region(added.enlarged(60 * nm, 60 * nm)))
        if near.count() == 1 and near.bbox().contains(box.p1):
            top.shapes(m2).insert(added)
            layout.write(bad)
            print(f"M2 wire added {what} the wire at ({box.left * layout.dbu:.3f}, {box.center().y * layout.dbu:.3f}) um")
            return 0
    print(f"no M2 wire with free space in {good}", file=sys.stderr)
    return 1
