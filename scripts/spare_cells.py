# ============================================================================
# spare_cells.py
# Spare cell names and masters
# ============================================================================

import re

NAME = re.compile(r"^spare_g(\d\d)_(tielo|tiehi|inv[01]|nand[01]|nor[01]|aoi22|oai22|xor2|buf|dff)$")
PREFIX = "spare_"

# Master of each kind, without its threshold suffix
MASTERS = {
    "tielo": "TIELOx1",
    "tiehi": "TIEHIx1",
    "inv":   "INVx2",
    "nand":  "NAND2xp5",
    "nor":   "NOR2xp33",
    "aoi22": "AOI22xp5",
    "oai22": "OAI22xp5",
    "xor2":  "XOR2xp5",
    "buf":   "BUFx4f",
    "dff":   "DFFHQNx1",
}
FLAVOR = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")


class SpareError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def is_spare(name):
    """True for every instance that carries the spare prefix, well formed or not."""
    return plain(name).rsplit("/", 1)[-1].startswith(PREFIX)


def spare_kind(name, master):
    """Kind of a spare instance (tielo, inv, dff...), or SpareError when its
    name or master is not that of a spare cell."""
    leaf = plain(name).rsplit("/", 1)[-1]
    match = NAME.match(leaf)
    if match is None:
        raise SpareError(f"{name} carries the spare prefix but no spare_g<NN>_<kind> name")
    kind = re.sub(r"^(inv|nand|nor)[01]$", r"\1", match.group(2))
    family = FLAVOR.match(master)
    if family is None or family.group(1) != MASTERS[kind]:
        raise SpareError(f"{name} is a {master}, not a {MASTERS[kind]} spare")
    return kind


def spare_cells(instances):
    """(spares, faults) of (name, master) pairs: spares maps each spare name
    to its kind, faults lists the spare-named cells that are no spare."""
    spares = {}
    faults = []
    for name, master in instances:
        if not is_spare(name):
            continue
        try:
            spares[plain(name)] = spare_kind(name, master)
        except SpareError as error:
            faults.append(str(error))
    return spares, faults
