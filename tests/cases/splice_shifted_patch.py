# Bad input for route_splice.py: every patch that it encodes is moved by one
# database unit, so that the copied wires differ from the route's. The script
# must stop on its own comparison.
import os
import runpy

import odb

add_rect = odb.dbWireEncoder.addRect


def shifted(self, x1, y1, x2, y2):
    return add_rect(self, x1 + 1, y1, x2 + 1, y2)


odb.dbWireEncoder.addRect = shifted
runpy.run_path(os.environ["SPLICE_SCRIPT"], run_name="__main__")
