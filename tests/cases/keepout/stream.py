#!/usr/bin/env python3
"""Streams a keep-out case's DEF to GDS, with the cells' LEF views, for the keep-out check's GDS part."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "checks"))
import keepout  # noqa: E402

if len(sys.argv) != 3:
    sys.exit("usage: stream.py CASE.def OUT.gds")
layout = keepout.def_layout(sys.argv[1])
layout.write(sys.argv[2])
