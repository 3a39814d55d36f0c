#!/usr/bin/env python3
# ============================================================================
# mask_case.py : bad case for the GDS comparison, one shape moved
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", required=True, help="layer/datatype, for example 60/0")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.cell(arguments.top)
    if top is None:
        print("FAIL no top cell %s in %s" % (arguments.top, arguments.input))
        return 2
    number, datatype = (int(value) for value in arguments.layer.split("/"))
    layer = layout.find_layer(number, datatype)
    shapes = list(top.shapes(layer).each()) if layer is not None else []
    if not shapes:
        print("FAIL the top cell holds no shape on %s" % arguments.layer)
        return 2

    # the middle shape of the top cell, 1 um up
    shape = shapes[len(shapes) // 2]
    shape.transform(db.DTrans(db.DVector(0.0, 1.0)))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    print("moved one of %d shapes on %s by 1 um" % (len(shapes), arguments.layer))
    return 0


if __name__ == "__main__":
    sys.exit(main())
