# ------------------------------------------------------------------
# kit_layers.py   The kit's layer numbers, from its KLayout layer table
# ------------------------------------------------------------------

import os
import xml.etree.ElementTree as ElementTree


def layer_map():
    """Layer numbers by name ("Metal2.filler": (8, 22)) from the kit's
    sg13g2.lyp. Raises OSError when the table cannot be read."""
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise OSError(f"cannot read the kit's layer map {path}: {error}") from error
    layers = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layers[name] = tuple(int(part) for part in source.split("@")[0].split("/"))
    return layers


def read_top(path, top_name):
    """The layout in a GDS file and its cell top_name. Raises ValueError
    when the file cannot be read or has no such cell."""
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ValueError(f"cannot read {path}: {error}") from error
    if not layout.has_cell(top_name):
        raise ValueError(f"{path} has no cell {top_name}")
    return layout, layout.cell(top_name)
