#!/usr/bin/env python3
# ==============================================================================
# make_cases.py  -  placed DEFs for the floorplan check tests
# ==============================================================================
# Writes small tile and cluster layouts, one good and several broken, into a
# build folder at test time. The kit's own LEFs give the cell and memory sizes,
# and the tile abstract written here stands in for the hardened tile.

import sys
from pathlib import Path

DBU         = 1000
SITE        = "asap7sc7p5t"
SITE_WIDTH  = 54
ROW_HEIGHT  = 270
LOGIC_CELL  = ("ICGx8DC_ASAP7_75t_R", 2592)
SCAN_FLOP   = ("SDFHx4_ASAP7_75t_R", 1674)
BUFFER      = ("BUFx2_ASAP7_75t_R", 270)
TAP         = ("TAPCELL_ASAP7_75t_R", 108)


# ------------------------------------------------------------------------------
# DEF writing
# ------------------------------------------------------------------------------
def def_text(design, die, rows, components, pins, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             f"UNITS DISTANCE MICRONS {DBU} ;",
             "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in die) + " ;"]
    lines += rows
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, status, x, y, orient in components:
        placement = f" + {status} ( {x} {y} ) {orient}" if status else ""
        lines.append(f"    - {name} {master}{placement} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, layer, rect, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )")
        lines.append(f"        + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, members in nets:
        lines.append(f"    - {name} " + " ".join(f"( {owner} {pin} )" for owner, pin in members) + " + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def chain_nets(flops):
    nets = []
    for chain, order in enumerate(flops):
        members = [("PIN", f"scan_in[{chain}]")]
        for flop in order:
            nets.append((f"chain{chain}_to_{flop}", members + [(flop, "SI")]))
            members = [(flop, "QN")]
        nets.append((f"chain{chain}_tail", members + [(f"scan_out_buffer_{chain}", "A")]))
        nets.append((f"scan_out[{chain}]", [(f"scan_out_buffer_{chain}", "Y"), ("PIN", f"scan_out[{chain}]")]))
    return nets


# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------
TILE_WIDTH  = 162000
TILE_HEIGHT = 108000
MARGIN      = 540
MACRO_SIZES = {"fakeram_256x128": (16720, 84000), "fakeram7_256x32": (8360, 42000),
               "fakeregfile_128x64": (8360, 33600)}


def tile_macros(orients, bank_lift):
    macros = [("u_buf0", "fakeram_256x128", 540, 12000, "FN"),
              ("u_buf1", "fakeram_256x128", 24840, 12000, "N"),
              ("u_list", "fakeram7_256x32", 41580, 33024, "FN")]
    for bank, x in enumerate((61452, 88830, 116262, 143640)):
        macros.append((f"g_bank\\[{bank}\\].u_bank", "fakeregfile_128x64", x,
                       576 + (bank_lift if bank == 0 else 0), "FN"))
    return [(name, master, x, y, orients.get(name, orient)) for name, master, x, y, orient in macros]


def row_pieces(height, macros, halo):
    pieces = []
    top = height - MARGIN
    y = MARGIN
    while y + ROW_HEIGHT <= top:
        spans = [(MARGIN, TILE_WIDTH - MARGIN)]
        for _, master, mx, my, _ in macros:
            width, tall = MACRO_SIZES[master]
            if my - halo >= y + ROW_HEIGHT or my + tall + halo <= y:
                continue
            low = (mx - halo - MARGIN) // SITE_WIDTH * SITE_WIDTH + MARGIN
            high = -(-(mx + width + halo - MARGIN) // SITE_WIDTH) * SITE_WIDTH + MARGIN
            cut = []
            for left, right in spans:
                if high <= left or low >= right:
                    cut.append((left, right))
                    continue
                if low > left:
                    cut.append((left, low))
                if high < right:
                    cut.append((high, right))
            spans = cut
        pieces += [(left, y, right) for left, right in spans if right - left >= 6000]
        y += ROW_HEIGHT
    return pieces


def tile_case(utilization=0.60, orients=None, bank_lift=0, halo=2000, height=TILE_HEIGHT,
              stitched=True, broken_chain=None, north_port=False, intruder=False):
    macros = tile_macros(orients or {}, bank_lift)
    pieces = row_pieces(height, macros, halo)
    rows = [f"ROW ROW_{index} {SITE} {left} {y} {'N' if (y - MARGIN) // ROW_HEIGHT % 2 else 'FS'} "
            f"DO {(right - left) // SITE_WIDTH} BY 1 STEP {SITE_WIDTH} 0 ;"
            for index, (left, y, right) in enumerate(pieces)]

    # Cells spread evenly over the row pieces up to the wanted utilization
    core_area = (TILE_WIDTH - 2 * MARGIN) * (height - 2 * MARGIN) / DBU ** 2
    macro_area = sum(w * h for w, h in (MACRO_SIZES[m[1]] for m in macros)) / DBU ** 2
    flops = [[f"chain{chain}_flop{index}" for index in range(3)] for chain in range(8)]
    special = [(name, SCAN_FLOP) for chain in flops for name in chain]
    special += [(f"scan_out_buffer_{chain}", BUFFER) for chain in range(8)]
    special += [(f"tap_{index}", TAP) for index in range(40)]
    fixed_area = sum(size * ROW_HEIGHT for _, (_, size) in special) / DBU ** 2
    logic_count = int((utilization * core_area - macro_area - fixed_area) / (LOGIC_CELL[1] * ROW_HEIGHT / DBU ** 2))
    placements = special + [(f"logic_{index}", LOGIC_CELL) for index in range(logic_count)]
    pitch = sum(right - left for left, _, right in pieces) // len(placements) // SITE_WIDTH * SITE_WIDTH
    while sum((right - left - LOGIC_CELL[1]) // pitch + 1 for left, _, right in pieces) < len(placements):
        pitch -= SITE_WIDTH
    if pitch < LOGIC_CELL[1]:
        raise ValueError(f"utilization {utilization} does not fit the rows")
    components = [(name, master, "FIXED", x, y, orient) for name, master, x, y, orient in macros]
    slots = iter((x, y) for left, y, right in pieces for x in range(left, right - LOGIC_CELL[1] + 1, pitch))
    for name, (master, _) in placements:
        x, y = next(slots)
        components.append((name, master, "PLACED", x, y, "N"))
    if intruder:
        components.append(("intruder", BUFFER[0], "PLACED", 41580 + 8360 + 1000, 50000, "N"))

    # Ports on the east edge
    names = ["clk", "rst_n", "scan_en", "test_mode", "bc_valid", "rs_valid"]
    names += [f"scan_in[{chain}]" for chain in range(8)] + [f"scan_out[{chain}]" for chain in range(8)]
    pins = []
    for index, name in enumerate(names):
        direction = "OUTPUT" if name.startswith(("scan_out", "rs_")) else "INPUT"
        pins.append((name, direction, "M4", (-42, -12, 42, 12), TILE_WIDTH - 42, 40000 + 192 * index))
    if north_port:
        name, direction, _, _, _, _ = pins[4]
        pins[4] = (name, direction, "M5", (-12, -42, 12, 42), 120000, height - 42)

    nets = []
    if stitched:
        nets = chain_nets(flops)
        if broken_chain is not None:
            nets = [net for net in nets if net[0] != f"chain{broken_chain}_to_chain{broken_chain}_flop1"]
    return def_text("mxu_tile", [(0, 0), (TILE_WIDTH, height)], rows, components, pins, nets)


# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------
ABSTRACT_WIDTH  = 156000
ABSTRACT_HEIGHT = 104000
L_OUTLINE       = [(0, 0), (0, 464000), (168000, 464000), (168000, 232000), (336000, 232000), (336000, 0)]
TILE_PLACES     = {0: (0, 12000, "N"), 1: (0, 128000, "N"), 2: (168000, 0, "FN"),
                   3: (168000, 116000, "FN"), 4: (0, 244000, "N"), 5: (0, 360000, "N")}


def tile_abstract():
    names = [f"scan_in[{chain}]" for chain in range(8)] + [f"scan_out[{chain}]" for chain in range(8)]
    names += ["clk", "bc_valid", "rs_valid"]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO mxu_tile", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", f"  SIZE {ABSTRACT_WIDTH / DBU:.3f} BY {ABSTRACT_HEIGHT / DBU:.3f} ;"]
    for index, name in enumerate(names):
        y = 40.0 + 0.192 * index
        lines += [f"  PIN {name}",
                  f"    DIRECTION {'OUTPUT' if name.startswith(('scan_out', 'rs_')) else 'INPUT'} ;",
                  "    USE SIGNAL ;", "    PORT", "      LAYER M4 ;",
                  f"        RECT {ABSTRACT_WIDTH / DBU - 0.3:.3f} {y:.3f} {ABSTRACT_WIDTH / DBU:.3f} {y + 0.024:.3f} ;",
                  "    END", f"  END {name}"]
    lines += ["END mxu_tile", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def cluster_case(outline=None, moves=None, notch_cell=False, result_pin_south=False, sunk_pin=False,
                 stitched=True, apb_chain=True, skipped_tile=None):
    places = dict(TILE_PLACES)
    places.update(moves or {})
    components = [(f"u_tile{index}", "mxu_tile", "FIXED", x, y, orient) for index, (x, y, orient) in places.items()]
    top_flops = [f"top_flop{chain}" for chain in range(8)]
    apb_flops = ["apb_flop0", "apb_flop1"]
    for index, name in enumerate(top_flops):
        components.append((name, SCAN_FLOP[0], "PLACED", 160000, 240000 + 2700 * index, "N"))
    for index, name in enumerate(apb_flops):
        components.append((name, SCAN_FLOP[0], "PLACED", 60000 + 5400 * index, 5400, "N"))
    if notch_cell:
        components.append(("lost_buffer", BUFFER[0], "PLACED", 250000, 300000, "N"))

    # The notch pins stand 0.1 um back from its edges, as the flow draws them.
    pins = []
    notch_x, notch_y = 168000, 232000
    for index, name in enumerate(["act_valid", "act_ready", "act_data[0]", "act_data[1]",
                                  "wgt_valid", "wgt_ready", "wgt_data[0]", "wgt_tile[0]"]):
        pins.append((name, "INPUT", "M5", (-12, -150, 12, 150), notch_x + 1000 + 480 * index, notch_y - 250))
    for index, name in enumerate(["res_valid", "res_ready", "res_last", "res_data[0]", "res_data[1]"]):
        pins.append((name, "OUTPUT", "M4", (-150, -12, 150, 12), notch_x - 250, notch_y + 1000 + 480 * index))
    if sunk_pin:
        name, direction, layer, rect, x, y = pins[2]
        pins[2] = (name, direction, layer, rect, x, y - 2000)
    south = ["clk", "rst_n", "apb_clk", "apb_rst_n", "apb_psel", "apb_paddr[0]", "apb_prdata[0]",
             "scan_en", "test_mode"]
    south += [f"scan_in[{chain}]" for chain in range(9)] + [f"scan_out[{chain}]" for chain in range(9)]
    for index, name in enumerate(south):
        pins.append((name, "INPUT", "M5", (-12, -150, 12, 150), 20000 + 480 * index, 150))
    if result_pin_south:
        name, direction, _, _, _, _ = pins[10]
        pins[10] = (name, direction, "M5", (-12, -150, 12, 150), 100000, 150)

    nets = []
    for chain in range(8):
        members = [("PIN", f"scan_in[{chain}]")]
        for index in range(6):
            if index == skipped_tile and chain == 2:
                continue
            nets.append((f"chain{chain}_tile{index}", members + [(f"u_tile{index}", f"scan_in[{chain}]")]))
            members = [(f"u_tile{index}", f"scan_out[{chain}]")]
        if stitched:
            nets.append((f"chain{chain}_top", members + [(top_flops[chain], "SI")]))
            members = [(top_flops[chain], "QN")]
        nets.append((f"scan_out[{chain}]", members + [("PIN", f"scan_out[{chain}]")]))
    if stitched and apb_chain:
        nets += [("chain8_head", [("PIN", "scan_in[8]"), (apb_flops[0], "SI")]),
                 ("chain8_link", [(apb_flops[0], "QN"), (apb_flops[1], "SI")]),
                 ("scan_out[8]", [(apb_flops[1], "QN"), ("PIN", "scan_out[8]")])]
    return def_text("mxu_cluster", outline or L_OUTLINE, [], components, pins, nets)


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
TILE_CASES = {
    "tile_good":           {},
    "tile_unstitched":     {"stitched": False},
    "tile_buffer_outline": {"orients": {"u_buf0": "N"}},
    "tile_list_turned":    {"orients": {"u_list": "N"}},
    "tile_bank_lifted":    {"bank_lift": 10000},
    "tile_narrow_keepout": {"halo": 500},
    "tile_cell_in_keepout": {"intruder": True},
    "tile_port_north":     {"north_port": True},
    "tile_dense":          {"utilization": 0.70},
    "tile_tall":           {"height": 118800},
    "tile_broken_chain":   {"broken_chain": 3},
}

CLUSTER_CASES = {
    "cluster_good":        {},
    "cluster_unstitched":  {"stitched": False},
    "cluster_tile3_r0":    {"moves": {3: (168000, 116000, "N")}},
    "cluster_wide_channel": {"moves": {0: (0, 9000, "N")}},
    "cluster_notch_cell":  {"notch_cell": True},
    "cluster_result_south": {"result_pin_south": True},
    "cluster_sunk_pin":    {"sunk_pin": True},
    "cluster_rectangle":   {"outline": [(0, 0), (336000, 464000)]},
    "cluster_no_apb_chain": {"apb_chain": False},
    "cluster_tile_skipped": {"skipped_tile": 3},
}


def write_cases(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    written = {}
    for name, settings in TILE_CASES.items():
        written[name] = folder / f"{name}.def"
        written[name].write_text(tile_case(**settings))
    for name, settings in CLUSTER_CASES.items():
        written[name] = folder / f"{name}.def"
        written[name].write_text(cluster_case(**settings))
    written["tile_abstract"] = folder / "mxu_tile.lef"
    written["tile_abstract"].write_text(tile_abstract())
    return written


if __name__ == "__main__":
    for path in write_cases(sys.argv[1] if len(sys.argv) > 1 else "build/checks/floorplan").values():
        print(path)
