# ==============================================================================
# def_text.py - small readers of DEF text shared by the feed point scripts
# ==============================================================================

"""Reads a DEF file as text, its database units and its die area."""

import re
import sys


def read_def(path):
    """The whole DEF as one string."""
    with open(path) as handle:
        return handle.read()


def units_of(text):
    """Database units per micron."""
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit("no UNITS DISTANCE MICRONS in the DEF")
    return int(match.group(1))


def die_area(text):
    """Die area as (x0, y0, x1, y1) in microns."""
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit("no DIEAREA in the DEF")
    units = units_of(text)
    return tuple(int(value) / units for value in match.groups())
