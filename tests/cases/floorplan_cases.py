#!/usr/bin/env python3
# ============================================================================
# floorplan_cases.py
# Pin, die link and spare inputs of the floorplan check
# ============================================================================

import argparse
import os

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN {design} ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {width} {height} ) ;
"""

PORT_DIE = (171072, 48000)
TOP_DIE = (432000, 100170)
PLACEMENTS = {"u_port_xm": (6912, 52032, "N"), "u_port_ym": (6912, 0, "N"),
              "u_port_xp": (254016, 52032, "FN"), "u_port_yp": (254016, 0, "FN")}

# Pin shapes about the placement point, as the pin placer writes them
SHAPES = {"M4": (-42, -12, 42, 12), "M6": (-34, -16, 35, 16)}

# Spare group, in row order: kind, cell, width in DEF units
GROUP = [("tielo", "TIELOx1", 162), ("tiehi", "TIEHIx1", 162), ("inv0", "INVx2", 216), ("inv1", "INVx2", 216),
         ("nand0", "NAND2xp5", 216), ("nand1", "NAND2xp5", 216), ("nor0", "NOR2xp33", 216),
         ("nor1", "NOR2xp33", 216), ("aoi22", "AOI22xp5", 324), ("oai22", "OAI22xp5", 324),
         ("xor2", "XOR2xp5", 486), ("buf", "BUFx4f", 432), ("dff", "DFFHQNx1", 1080)]
INPUTS = {"INVx2": ["A"], "NAND2xp5": ["A", "B"], "NOR2xp33": ["A", "B"], "AOI22xp5": ["A1", "A2", "B1", "B2"],
          "OAI22xp5": ["A1", "A2", "B1", "B2"], "XOR2xp5": ["A", "B"], "BUFx4f": ["A"], "DFFHQNx1": ["D"]}
FLAVOR = "ASAP7_75t_L"


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def write_def(path, design, die, components=(), pins=(), nets=()):
    with open(path, "w") as out:
        out.write(HEADER.format(design=design, width=die[0], height=die[1]))
        out.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, status, x, y, orient in components:
            out.write(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n")
        for name, layer, x, y in pins:
            shape = SHAPES[layer]
            out.write(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                      f"        + LAYER {layer} ( {shape[0]} {shape[1]} ) ( {shape[2]} {shape[3]} )\n"
                      f"        + PLACED ( {x} {y} ) N ;\n")
        out.write("END PINS\n")
        out.write(f"NETS {len(nets)} ;\n")
        for name, connections in nets:
            joined = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
            out.write(f"    - {name} {joined} + USE SIGNAL ;\n")
        out.write("END NETS\nEND DESIGN\n")


def pin_rows(pins, die):
    rows = []
    for name, layer, x, y in pins:
        shape = SHAPES[layer]
        edge = "west" if x < die[0] // 2 else "east"
        low_x, high_x = x + shape[0], x + shape[2]
        low_y, high_y = y + shape[1], y + shape[3]
        # Half a unit is rounded down, as the table's three decimals must
        rows.append(f"{name},{edge},{layer},{(low_x + high_x) // 2 / 1000:.3f},{(low_y + high_y) // 2 / 1000:.3f},"
                    f"{(high_x - low_x) / 1000:.3f},{(high_y - low_y) / 1000:.3f},{edge}_link")
    return rows


def write_table(path, header, rows):
    with open(path, "w") as out:
        out.write("# Test table of the floorplan check\n")
        out.write(header + "\n")
        for row in rows:
            out.write(row + "\n")


# ----------------------------------------------------------------------------
# Pins of the partition
# ----------------------------------------------------------------------------

def pin_cases(folder):
    west_m4 = 42
    west_m6 = 34
    east_m4 = PORT_DIE[0] - 42
    pins = [("in_valid", "M4", west_m4, 12 + 96 * 10), ("in_vc[0]", "M6", west_m6, 16 + 128 * 8),
            ("in_vc[1]", "M6", west_m6, 16 + 128 * 9), ("in_flit[0]", "M4", west_m4, 12 + 96 * 13),
            ("in_flit[1]", "M4", west_m4, 12 + 96 * 14), ("in_flit[2]", "M4", west_m4, 12 + 96 * 15),
            ("scan_in[0]", "M4", west_m4, 12 + 96 * 2), ("req_valid", "M4", east_m4, 12 + 96 * 200)]
    write_table(os.path.join(folder, "floorplan_pins.csv"), "port,edge,layer,x,y,width,height,region",
                pin_rows(pins, PORT_DIE))
    write_def(os.path.join(folder, "floorplan_pins_good.def"), "rtr_port", PORT_DIE, pins=pins)

    moved = [(name, layer, x, y + 48 if name == "in_flit[1]" else y) for name, layer, x, y in pins]
    write_def(os.path.join(folder, "floorplan_pins_moved.def"), "rtr_port", PORT_DIE, pins=moved)
    missing = [pin for pin in pins if pin[0] != "in_flit[2]"]
    write_def(os.path.join(folder, "floorplan_pins_missing.def"), "rtr_port", PORT_DIE, pins=missing)
    added = pins + [("in_flit[3]", "M4", west_m4, 12 + 96 * 16)]
    write_def(os.path.join(folder, "floorplan_pins_added.def"), "rtr_port", PORT_DIE, pins=added)
    layer = [(name, "M4" if name == "in_vc[0]" else pin_layer, x if name != "in_vc[0]" else west_m4, y)
             for name, pin_layer, x, y in pins]
    write_def(os.path.join(folder, "floorplan_pins_layer.def"), "rtr_port", PORT_DIE, pins=layer)


# ----------------------------------------------------------------------------
# Die links of the top level
# ----------------------------------------------------------------------------

def link_cases(folder):
    # Partition pins on its outer (west) edge, in its own frame
    port_pins = [("in_valid", "M4", 42, 12 + 96 * 100), ("in_flit[0]", "M6", 34, 16 + 128 * 76),
                 ("in_flit[1]", "M4", 42, 12 + 96 * 102), ("out_flit[0]", "M4", 42, 12 + 96 * 300)]
    with open(os.path.join(folder, "floorplan_links_rtr_port.lef"), "w") as lef:
        lef.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\nMACRO rtr_port\n  CLASS BLOCK ;\n"
                  "  ORIGIN 0 0 ;\n  SIZE 171.072 BY 48 ;\n")
        for name, layer, x, y in port_pins:
            shape = SHAPES[layer]
            lef.write(f"  PIN {name}\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER {layer} ;\n"
                      f"        RECT {(x + shape[0]) / 1000:.3f} {(y + shape[1]) / 1000:.3f} "
                      f"{(x + shape[2]) / 1000:.3f} {(y + shape[3]) / 1000:.3f} ;\n    END\n  END {name}\n")
        lef.write("  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n    PORT\n      LAYER M6 ;\n"
                  "        RECT 0 0.5 171.072 0.788 ;\n        RECT 0 4.82 171.072 5.108 ;\n    END\n  END VDD\n")
        lef.write("END rtr_port\n\nEND LIBRARY\n")
    write_table(os.path.join(folder, "floorplan_links_port_pins.csv"), "port,edge,layer,x,y,width,height,region",
                pin_rows(port_pins, PORT_DIE))

    # Die pins in front of u_port_xm (R0) and u_port_xp (MY), which keep y
    components = [(name, "rtr_port", "FIXED", x, y, orient) for name, (x, y, orient) in PLACEMENTS.items()]
    die_east_m4 = TOP_DIE[0] - 42
    die_east_m6 = TOP_DIE[0] - 35
    north = PLACEMENTS["u_port_xm"][1]
    links = []
    for name, layer, _, y in port_pins:
        links.append((f"xm_{name}", layer, 42 if layer == "M4" else 34, y + north))
        links.append((f"xp_{name}", layer, die_east_m4 if layer == "M4" else die_east_m6, y + north))
    chain = [("scan_in[0]", "M4", 42, north + 12 + 96 * 98)]
    write_def(os.path.join(folder, "floorplan_links_good.def"), "felis_rtr", TOP_DIE, components, links + chain)

    # The M6 pin of the north partition one die track off, as the die grid puts it
    offset = [(name, layer, x, y + 64 if name == "xm_in_flit[0]" else y) for name, layer, x, y in links]
    write_def(os.path.join(folder, "floorplan_links_offset.def"), "felis_rtr", TOP_DIE, components, offset + chain)
    layer = [(name, "M6" if name == "xp_out_flit[0]" else pin_layer, die_east_m6 if name == "xp_out_flit[0]" else x,
              y) for name, pin_layer, x, y in links]
    write_def(os.path.join(folder, "floorplan_links_layer.def"), "felis_rtr", TOP_DIE, components, layer + chain)
    crowded = [("scan_in[0]", "M4", 42, north + 12 + 96 * 99)]
    write_def(os.path.join(folder, "floorplan_links_slot.def"), "felis_rtr", TOP_DIE, components, links + crowded)


# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

def group_cells(number, x, y, orient, flop=True):
    cells = []
    for kind, cell, width in GROUP:
        if kind == "dff" and not flop:
            continue
        cells.append((f"spare_g{number:02d}_{kind}", f"{cell}_{FLAVOR}", x, y, orient))
        x += width
    return cells


def group_nets(number, cells, clock):
    tie = f"spare_g{number:02d}_tielo"
    inputs = [(tie, "L")]
    nets = []
    for name, master, *_ in cells:
        cell = master[:-len(FLAVOR) - 1]
        inputs.extend((name, pin) for pin in INPUTS.get(cell, []))
        if cell == "DFFHQNx1":
            clock.append((name, "CLK"))
    nets.append((f"spare_g{number:02d}_low", inputs))
    return nets


def spare_design(groups, extra_components=()):
    cells = [cell for group in groups for cell in group[1]]
    clock = [("PIN", "clk_core"), ("u_reg", "CLK")]
    nets = []
    for number, group in groups:
        nets.extend(group_nets(number, group, clock))
    nets.append(("clk_core", clock))
    components = [(cell, master, "FIXED", x, y, orient) for cell, master, x, y, orient in cells]
    components += [("u_reg", f"SDFHx1_{FLAVOR}", "PLACED", 20000, 20250, "N")] + list(extra_components)
    return components, nets


def write_spares(folder, prefix, design, die, groups, extra_components=()):
    components, nets = spare_design(groups, extra_components)
    rows = [f"{cell},{master},{x / 1000:.3f},{y / 1000:.3f},{orient}"
            for _, group in groups for cell, master, x, y, orient in group]
    write_table(os.path.join(folder, f"{prefix}.csv"), "instance,master,x,y,orient", rows)
    write_def(os.path.join(folder, f"{prefix}_good.def"), design, die, components, nets=nets)
    return components, nets


def top_groups():
    # Top: 4 x 6 groups in the center and two in each edge gap, 12 and 36 um
    # from the gap's end, without a flop
    groups = []
    number = 0
    for column in range(4):
        for row in range(6):
            groups.append((number, group_cells(number, 186000 + column * 16000, 8100 + row * 16200, "N")))
            number += 1
    for x in (1080, TOP_DIE[0] - 6912 + 1080):
        for y in (12150, 36180, 100170 - 12150, 100170 - 36180):
            groups.append((number, group_cells(number, x, y, "N", flop=False)))
            number += 1
    return groups


def top_partitions():
    return [(name, "rtr_port", "FIXED", x, y, orient) for name, (x, y, orient) in PLACEMENTS.items()]


def spare_cases(folder):
    # Partition: 9 x 3 groups on rows of 0.27 um
    groups = []
    for column in range(9):
        for row in range(3):
            number = column * 3 + row
            orient = "N" if row % 2 == 0 else "FS"
            groups.append((number, group_cells(number, 8640 + column * 19008, 8100 + row * 16200, orient)))
    components, nets = write_spares(folder, "floorplan_spares_port", "rtr_port", PORT_DIE, groups)
    prefix = os.path.join(folder, "floorplan_spares_port")

    missing = [component for component in components if not component[0].startswith("spare_g04_")]
    write_def(f"{prefix}_missing.def", "rtr_port", PORT_DIE, missing, nets=nets)
    incomplete = [component for component in components if component[0] != "spare_g05_nand1"]
    write_def(f"{prefix}_incomplete.def", "rtr_port", PORT_DIE, incomplete, nets=nets)
    moved = [(name, master, status, x + 54 if name == "spare_g06_xor2" else x, y, orient)
             for name, master, status, x, y, orient in components]
    write_def(f"{prefix}_moved.def", "rtr_port", PORT_DIE, moved, nets=nets)
    flipped = [(name, master, status, x, y, "FN" if name == "spare_g06_buf" else orient)
               for name, master, status, x, y, orient in components]
    write_def(f"{prefix}_flipped.def", "rtr_port", PORT_DIE, flipped, nets=nets)
    placed = [(name, master, "PLACED" if name.startswith("spare_g07_") else status, x, y, orient)
              for name, master, status, x, y, orient in components]
    write_def(f"{prefix}_placed.def", "rtr_port", PORT_DIE, placed, nets=nets)
    untied = [(net, [connection for connection in connections if connection != ("spare_g08_aoi22", "B2")])
              for net, connections in nets] + [("u_logic_n1", [("u_reg", "QN"), ("spare_g08_aoi22", "B2")])]
    write_def(f"{prefix}_untied.def", "rtr_port", PORT_DIE, components, nets=untied)
    unclocked = [(net, [connection for connection in connections if connection != ("spare_g10_dff", "CLK")])
                 for net, connections in nets]
    unclocked = [(net, connections + [("spare_g10_dff", "CLK")] if net == "spare_g10_low" else connections)
                 for net, connections in unclocked]
    write_def(f"{prefix}_unclocked.def", "rtr_port", PORT_DIE, components, nets=unclocked)
    driving = nets + [("spare_out", [("spare_g09_buf", "Y"), ("u_reg", "D")])]
    write_def(f"{prefix}_driving.def", "rtr_port", PORT_DIE, components, nets=driving)

    groups = top_groups()
    partitions = top_partitions()
    components, nets = write_spares(folder, "floorplan_spares_top", "felis_rtr", TOP_DIE, groups, partitions)

    # A gap group drawn with a flop, so the table still holds 32 groups
    groups[-1] = (groups[-1][0], group_cells(groups[-1][0], TOP_DIE[0] - 6912 + 1080, 100170 - 36180, "N"))
    cells = [cell for _, group in groups for cell in group]
    rows = [f"{cell},{master},{x / 1000:.3f},{y / 1000:.3f},{orient}" for cell, master, x, y, orient in cells]
    write_table(os.path.join(folder, "floorplan_spares_top_gap.csv"), "instance,master,x,y,orient", rows)
    components, nets = spare_design(groups, partitions)
    write_def(os.path.join(folder, "floorplan_spares_top_gap.def"), "felis_rtr", TOP_DIE, components, nets=nets)


# ----------------------------------------------------------------------------
# Spare cells taken by a change at the top level
# ----------------------------------------------------------------------------

# Pins of the taken cells and the nets that the change puts them on. The
# flop's clock moves to a leaf of its own, two tree buffers below clk_core.
TAKEN = {
    "spare_g00_nand0": {"A": "u_logic_a", "B": "eco_ignored_n", "Y": "eco_next"},
    "spare_g00_dff": {"D": "eco_next", "QN": "eco_flag_n", "CLK": "clknet_leaf_0"},
    "spare_g01_inv0": {"A": "eco_flag_n", "Y": "eco_ignored_n"},
    "spare_g01_xor2": {"A": "u_logic_a", "B": "eco_flag_n", "Y": "eco_refused"},
}
CHANGE = "ECO 2"


def eco_nets(nets, leaf):
    moved = {(cell, pin) for cell, pins in TAKEN.items() for pin in pins}
    kept = [(net, [connection for connection in connections if connection not in moved])
            for net, connections in nets]
    kept = [(net, connections + [("clkbuf_0", "A")] if net == "clk_core" else connections)
            for net, connections in kept]
    added = {"clknet_0": [("clkbuf_0", "Y"), (leaf[0], leaf[1])], "clknet_leaf_0": [(leaf[0], leaf[2])],
             "u_reg_qn": [("u_reg", "QN"), ("u_logic", "A")],
             "u_logic_a": [("u_logic", "Y")], "eco_refused": [("u_logic", "B")]}
    for cell, pins in TAKEN.items():
        for pin, net in pins.items():
            added.setdefault(net, []).append((cell, pin))
    return kept + sorted(added.items())


def eco_table(path, groups, unmarked=()):
    rows = [f"{cell},{master},{x / 1000:.3f},{y / 1000:.3f},{orient},"
            f"{CHANGE if cell in TAKEN and cell not in unmarked else ''}"
            for _, group in groups for cell, master, x, y, orient in group]
    write_table(path, "instance,master,x,y,orient,taken", rows)


def eco_cases(folder):
    groups = top_groups()
    logic = [("u_logic", f"NAND2xp5_{FLAVOR}", "PLACED", 200000, 20250, "N"),
             ("clkbuf_0", f"BUFx4_{FLAVOR}", "PLACED", 215000, 270, "N")]
    tree = [("clkbuf_leaf_0", f"BUFx4_{FLAVOR}", "PLACED", 188000, 8370, "FS")]
    components, nets = spare_design(groups, top_partitions() + logic)
    prefix = os.path.join(folder, "floorplan_spares_eco")
    eco_table(f"{prefix}.csv", groups)
    eco_table(f"{prefix}_unmarked.csv", groups, unmarked={"spare_g01_xor2"})
    write_def(f"{prefix}_good.def", "felis_rtr", TOP_DIE, components + tree,
              nets=eco_nets(nets, ("clkbuf_leaf_0", "A", "Y")))

    # The taken flop below a clock gate, and a taken cell one site off
    gate = [("clkgate_0", f"ICGx1_{FLAVOR}", "PLACED", 188000, 8370, "FS")]
    write_def(f"{prefix}_gated.def", "felis_rtr", TOP_DIE, components + gate,
              nets=eco_nets(nets, ("clkgate_0", "CLK", "GCLK")))
    moved = [(name, master, status, x + 54 if name == "spare_g00_nand0" else x, y, orient)
             for name, master, status, x, y, orient in components]
    write_def(f"{prefix}_moved.def", "felis_rtr", TOP_DIE, moved + tree,
              nets=eco_nets(nets, ("clkbuf_leaf_0", "A", "Y")))


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan check's pin, die link and spare inputs")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()
    pin_cases(args.out)
    link_cases(args.out)
    spare_cases(args.out)
    eco_cases(args.out)


if __name__ == "__main__":
    main()
