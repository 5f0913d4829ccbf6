#!/usr/bin/env python3
# ============================================================================
# make_layout_case.py : writes the small routed DEF layout_case.def
# ============================================================================

import sys

DIE_W, DIE_H   = 375840, 234900
CORE_X0        = 1080
CORE_X1        = 374760
ROW_HEIGHT     = 270
SITE           = 54
ROWS           = 862
KEEPOUT        = (116280, 108450, 134280, 126450)

MACROS = [
    ("gen_gate\\[0\\].u_gate.u_list.u_macro", "fakeram_256x64", 39420, 191700, "FN"),
    ("gen_gate\\[1\\].u_gate.u_list.u_macro", "fakeram_256x64", 132840, 191700, "FN"),
    ("gen_gate\\[2\\].u_gate.u_list.u_macro", "fakeram_256x64", 228420, 191700, "N"),
    ("gen_gate\\[3\\].u_gate.u_list.u_macro", "fakeram_256x64", 333288, 191700, "N"),
    ("u_cell_buffer.gen_bank\\[0\\].u_bank.u_macro", "fakeram_256x128", 1080, 75330, "FN"),
    ("u_cell_buffer.gen_bank\\[1\\].u_bank.u_macro", "fakeram_256x128", 40912, 75330, "N"),
    ("u_cell_buffer.gen_bank\\[2\\].u_bank.u_macro", "fakeram_256x128", 57632, 75330, "FN"),
    ("u_cell_buffer.gen_bank\\[3\\].u_bank.u_macro", "fakeram_256x128", 97464, 75330, "N"),
    ("u_cell_buffer.gen_bank\\[4\\].u_bank.u_macro", "fakeram_256x128", 136404, 75330, "FN"),
    ("u_cell_buffer.gen_bank\\[5\\].u_bank.u_macro", "fakeram_256x128", 179260, 75330, "N"),
    ("u_cell_buffer.gen_bank\\[6\\].u_bank.u_macro", "fakeram_256x128", 195980, 75330, "FN"),
    ("u_cell_buffer.gen_bank\\[7\\].u_bank.u_macro", "fakeram_256x128", 238836, 75330, "N"),
    ("u_cell_buffer.gen_bank\\[8\\].u_bank.u_macro", "fakeram_256x128", 255556, 75330, "FN"),
    ("u_cell_buffer.gen_bank\\[9\\].u_bank.u_macro", "fakeram_256x128", 298412, 75330, "N"),
    ("u_cell_buffer.gen_bank\\[10\\].u_bank.u_macro", "fakeram_256x128", 315132, 75330, "FN"),
    ("u_cell_buffer.gen_bank\\[11\\].u_bank.u_macro", "fakeram_256x128", 357988, 75330, "N"),
    ("u_queue_manager.gen_link\\[0\\].u_link.u_macro", "fakeram7_256x32", 70092, 191700, "FN"),
    ("u_queue_manager.gen_link\\[1\\].u_link.u_macro", "fakeram7_256x32", 206064, 191700, "N"),
    ("u_queue_manager.gen_link\\[2\\].u_link.u_macro", "fakeram7_256x32", 310932, 191700, "N"),
    ("u_queue_manager.u_queue_table.u_macro", "fakeregfile_64x64", 183708, 205740, "FN"),
]

# Thirty cells, fourteen of them SLVT, so that with the macros exactly 28%
# of the instances are SLVT and one more breaks the limit. The cells beside
# the keep-out touch its edges without entering it.
CELLS = [
    ("PHY_EDGE_ROW_0_Left_1", "TAPCELL_ASAP7_75t_R", 1080, 1080, "TAP"),
    ("PHY_EDGE_ROW_0_Right_2", "TAPCELL_ASAP7_75t_R", 374652, 1080, "TAP"),
    ("TAP_4", "TAPCELL_ASAP7_75t_R", 134280, 108540, "TAP"),
    ("FILLER_1", "FILLERxp5_ASAP7_75t_R", 116226, 117450, None),
    ("FILLER_2", "FILLERxp5_ASAP7_75t_R", 134280, 117450, None),
    ("FILLER_3", "FILLERxp5_ASAP7_75t_R", 120000, 108000, None),
    ("FILLER_4", "FILLERxp5_ASAP7_75t_R", 120000, 126630, None),
    ("DECAP_1", "DECAPx2_ASAP7_75t_R", 200016, 50220, None),
    ("gen_gate\\[0\\].u_gate.acc_done$_DFF_P_", "SDFHx1_ASAP7_75t_R", 114930, 117720, None),
    ("u_ingress.frame_open\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 60048, 20250, None),
    ("u_ingress.frame_open\\[1\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 61398, 20250, None),
    ("u_apb_regs.apb_prdata\\[0\\]$_DFFE_PP_", "SDFHx1_ASAP7_75t_R", 370008, 150120, None),
    ("u_clock_reset.u_sync_core.stage\\[0\\]$_DFF_PN0_", "DFFHQNx1_ASAP7_75t_R", 187002, 230040, None),
    ("_100_", "BUFx2_ASAP7_75t_R", 60048, 20520, None),
    ("_101_", "AO21x1_ASAP7_75t_L", 60318, 20520, None),
    ("clkbuf_0_clk_core", "BUFx4_ASAP7_75t_L", 187110, 229770, None),
]
SLVT_CELLS = ["INVx1_ASAP7_75t_SL", "NAND2xp33_ASAP7_75t_SL", "BUFx2_ASAP7_75t_SL"]
for number in range(12):
    CELLS.append((f"_2{number:02d}_", SLVT_CELLS[number % 3], 250020 + number * 540, 40230, None))
CELLS.append(("_300_", "INVx1_ASAP7_75t_SL", 134280, 126090, None))
CELLS.append(("_301_", "INVx1_ASAP7_75t_SL", 116118, 126090, None))

VIAS = [
    "via1_2_115182_18_1_3200_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18 "
    " + ENCLOSURE 0 0 2 0  + ROWCOL 1 3200 ",
    "via1_2_240462_18_1_6680_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18 "
    " + ENCLOSURE 0 0 2 0  + ROWCOL 1 6680 ",
    "VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 )"
    " + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 )",
    "VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 )"
    " + RECT V4 ( -41 -12 ) ( -17 12 )",
    "via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6 "
    " + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2 ",
    "via6_7_544_288_3_7_80_80 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 48 48 "
    " + ENCLOSURE 11 48 16 11  + ROWCOL 3 7 ",
]

NDR = ["CTS_NDR_0"] + [f"+ LAYER M{level} WIDTH {width} SPACING {2 * width}"
                       for level, width in ((1, 18), (2, 18), (3, 18), (4, 24), (5, 24), (6, 32), (7, 32),
                                                            (8, 40), (9, 40))]


# ---------------------------------------------------------------- pins
def port_bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def pins():
    lines = []

    def pin(name, direction, layer, box, x, y):
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                     f"      + PORT\n        + LAYER {layer} {box}\n        + PLACED ( {x} {y} ) N ;")

    vertical = "( -12 -42 ) ( 12 42 )"
    horizontal = {"M4": "( -42 -12 ) ( 42 12 )", "M6": "( -34 -16 ) ( 35 16 )"}

    # MAC ports south, port p in the p-th eighth of the core
    pitch = (CORE_X1 - CORE_X0) // 8
    singles = ["valid", "start", "cont", "end", "final", "express"]
    for port in range(8):
        names = []
        for side in ("rx", "tx"):
            fields = singles + (["error"] if side == "rx" else ["ready"])
            names += [(f"mac_{side}_{field}[{port}]", side) for field in fields]
            names += [(f"mac_{side}_{field}[{bit}]", side) for field in ("frag", "bytes")
                      for bit in range(2 * port, 2 * port + 2)]
            names += [(f"mac_{side}_data[{bit}]", side) for bit in range(32 * port, 32 * port + 32)]
        step = (pitch - 2000) // len(names)
        for index, (name, side) in enumerate(names):
            direction = "INPUT" if side == "rx" or "ready" in name else "OUTPUT"
            pin(name, direction, "M5", vertical, CORE_X0 + port * pitch + 1000 + index * step // 48 * 48 + 12, 42)

    # forwarding, time and phase ports north, clk_core at the middle
    north = [("rst_core_n", "INPUT"), ("phase_sync", "INPUT"), ("fwd_valid", "INPUT"),
             ("fwd_ready", "OUTPUT"), ("fwd_reset", "OUTPUT")]
    north += [(name, "INPUT") for name in port_bits("fwd_desc", 40) + port_bits("time_ns", 64)]
    for index, (name, direction) in enumerate(north):
        pin(name, direction, "M5", vertical, 10044 + index * 3024, DIE_H - 42)
    pin("clk_core", "INPUT", "M5", vertical, 187932, DIE_H - 42)

    # management, scan and their clocks east
    east = [("clk_apb", "INPUT"), ("rst_apb_n", "INPUT"), ("clk_scan", "INPUT"),
            ("apb_psel", "INPUT"), ("apb_penable", "INPUT"), ("apb_pwrite", "INPUT")]
    east += [(name, "INPUT") for name in port_bits("apb_paddr", 16) + port_bits("apb_pwdata", 32)
             + port_bits("apb_pstrb", 4)]
    east += [(name, "OUTPUT") for name in port_bits("apb_prdata", 32) + ["apb_pready", "apb_pslverr", "apb_irq"]]
    east += [("scan_mode", "INPUT"), ("scan_en", "INPUT")]
    east += [(name, "INPUT") for name in port_bits("scan_in", 8)] + [(name, "OUTPUT") for name in port_bits("scan_out", 8)]
    for index, (name, direction) in enumerate(east):
        layer = "M4" if index % 2 else "M6"
        pin(name, direction, layer, horizontal[layer], DIE_W - 42, 2028 + index * 2016)

    for net, use, y in (("VDD", "POWER", 116379), ("VSS", "GROUND", 116433)):
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}\n      + PORT\n"
                     f"        + LAYER M7 ( -272 -{y} ) ( 272 {y} )\n"
                     f"        + LAYER M7 ( -11072 -{y} ) ( -10528 {y} )\n"
                     f"        + FIXED ( {120000 if net == 'VDD' else 130800} {DIE_H // 2} ) N ;")
    return lines


# ---------------------------------------------------------------- supply wiring
def supply():
    vdd = [
        "+ ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 108540 ) ( 116280 108540 )",
        "NEW M2 18 + SHAPE FOLLOWPIN ( 1080 108540 ) ( 116280 108540 )",
        "NEW M1 18 + SHAPE FOLLOWPIN ( 134280 108540 ) ( 374760 108540 )",
        "NEW M2 18 + SHAPE FOLLOWPIN ( 134280 108540 ) ( 374760 108540 )",
        "NEW M1 0 + SHAPE FOLLOWPIN ( 58680 108540 ) via1_2_115182_18_1_3200_36_36",
        "NEW M1 0 + SHAPE FOLLOWPIN ( 254520 108540 ) via1_2_240462_18_1_6680_36_36",
        "NEW M1 18 + SHAPE FOLLOWPIN ( 1080 108270 ) ( 374760 108270 )",
        "NEW M2 18 + SHAPE FOLLOWPIN ( 1080 108270 ) ( 374760 108270 )",
        "NEW M5 120 + SHAPE STRIPE ( 125000 1080 ) ( 125000 233820 )",
        "NEW M6 288 + SHAPE STRIPE ( 1512 117450 ) ( 374232 117450 )",
        "NEW M7 544 + SHAPE STRIPE ( 120000 1071 ) ( 120000 233829 )",
        "NEW M5 0 + SHAPE STRIPE ( 125000 117450 ) via5_6_120_288_1_2_58_322",
        "NEW M6 0 + SHAPE STRIPE ( 120000 117450 ) via6_7_544_288_3_7_80_80",
        "NEW M4 24 + SHAPE STRIPE ( 189400 226572 ) ( 189400 232716 )",
        "NEW M4 0 + SHAPE STRIPE ( 189400 232716 ) VIA45_1_2_58_58",
        "NEW M4 0 + SHAPE STRIPE ( 189400 226572 ) VIA45_1_2_58_58 DO 1 BY 3 STEP 0 1536",
        "NEW M3 34 + SHAPE DRCFILL ( 374127 233550 ) ( 374217 233550 )",
    ]
    vss = [
        "+ ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 126360 ) ( 116280 126360 )",
        "NEW M1 18 + SHAPE FOLLOWPIN ( 134280 126360 ) ( 374760 126360 )",
        "NEW M1 18 + SHAPE FOLLOWPIN ( 1080 126630 ) ( 374760 126630 )",
        "NEW M5 120 + SHAPE STRIPE ( 130400 1080 ) ( 130400 233820 )",
        "NEW M7 544 + SHAPE STRIPE ( 130800 1071 ) ( 130800 233829 )",
    ]
    lines = []
    for name, use, wiring in (("VDD", "POWER", vdd), ("VSS", "GROUND", vss)):
        lines.append(f"    - {name} ( PIN {name} ) ( * {name} ) + USE {use}\n      "
                     + "\n      ".join(wiring) + " ;")
    return lines


# ---------------------------------------------------------------- signal wiring
NETS = [
    # beside the keep-out: an M3 wire on its west edge, an M4 wire on its north edge
    ("_000001_", "( _100_ A ) ( u_ingress.frame_open\\[0\\]$_DFF_P_ QN )", "SIGNAL", None, [
        "+ ROUTED M3 ( 116271 100008 ) ( * 130032 )",
        "NEW M2 ( 116271 100008 ) ( 118000 * 0 )",
        "NEW M4 ( 110000 126462 ) ( 140000 * )",
        "NEW M3 ( 116271 130032 ) VIA34",
        "NEW M2 ( 116271 100008 ) VIA23_1_3_36_36",
        "NEW M1 ( 118000 100008 ) VIA12",
        "NEW M2 ( 116271 100008 ) RECT ( -23 -9 0 9 )",
    ]),
    # crossing the keep-out above M4, with a stacked via inside it from M5 up
    ("_000002_", "( _101_ Y ) ( u_ingress.frame_open\\[1\\]$_DFF_P_ D )", "SIGNAL", None, [
        "+ ROUTED M5 ( 125004 100000 ) ( * 140000 )",
        "NEW M6 ( 110004 117450 ) ( 140000 * )",
        "NEW M7 ( 125040 100000 ) ( * 130000 )",
        "NEW M5 ( 125004 117450 ) VIA56",
        "NEW M6 ( 125040 117450 ) VIA67",
        "NEW M4 ( 100000 100020 ) VIA45",
    ]),
    # a via changes the layer of the path that goes on
    ("_000003_", "( _200_ A ) ( _201_ Y ) ( _202_ A )", "SIGNAL", None, [
        "+ ROUTED M2 ( 250101 40365 ) ( 250641 * 0 ) VIA23 ( * 41085 ) VIA34 ( 252000 * )",
        "NEW M1 ( 250101 40365 ) VIA12",
        "NEW M2 ( 251000 40365 ) MASK 1 ( 251500 * )",
    ]),
    ("clk_core", "( PIN clk_core ) ( clkbuf_0_clk_core A )", "CLOCK", "CTS_NDR_0", [
        "+ ROUTED M5 ( 187932 234816 ) ( * 229905 )",
        "NEW M4 ( 187236 229905 ) ( 187932 * )",
        "NEW M4 ( 187932 229905 ) VIA45",
        "NEW M3 TAPER ( 187236 229905 ) VIA34",
        "NEW M2 TAPER ( 187236 229905 ) VIA23",
        "NEW M1 TAPER ( 187236 229905 ) VIA12",
    ]),
    ("_000004_", "( u_apb_regs.apb_prdata\\[0\\]$_DFFE_PP_ QN ) ( PIN apb_prdata[0] )", "SIGNAL", None, [
        "+ ROUTED M4 ( 370800 150264 ) ( 375798 * )",
        "NEW M4 ( 370800 150264 ) ( * 151200 )",
    ]),
    ("_000005_", "( _203_ Y )", "SIGNAL", None, []),
]


def nets():
    lines = []
    for name, terminals, use, rule, wiring in NETS:
        head = f"    - {name} {terminals} + USE {use}" + (f" + NONDEFAULTRULE {rule}" if rule else "")
        lines.append(head + ("\n      " + "\n      ".join(wiring) if wiring else "") + " ;")
    return lines


# ---------------------------------------------------------------- file
def main():
    out = []
    out.append("# Written by make_layout_case.py, which is the file to edit.")
    out += ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN oxblood_fb ;",
            "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE_W} {DIE_H} ) ;"]
    sites = (CORE_X1 - CORE_X0) // SITE
    for row in range(ROWS):
        orient = "N" if row % 2 == 0 else "FS"
        out.append(f"ROW ROW_{row} asap7sc7p5t {CORE_X0} {CORE_X0 + row * ROW_HEIGHT} {orient} "
                   f"DO {sites} BY 1 STEP {SITE} 0 ;")
    out.append("TRACKS X 9 DO 10440 STEP 36 LAYER M1 ;")
    out.append(f"VIAS {len(VIAS)} ;")
    out += [f"    - {via} ;" for via in VIAS]
    out.append("END VIAS")
    out.append("NONDEFAULTRULES 1 ;")
    out.append(f"    - {NDR[0]}\n      " + "\n      ".join(NDR[1:]) + "\n    ;")
    out.append("END NONDEFAULTRULES")

    components = [f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;" for name, master, x, y, orient in MACROS]
    for name, master, x, y, source in CELLS:
        placement = "+ SOURCE DIST + FIXED" if source else "+ PLACED"
        components.append(f"    - {name} {master} {placement} ( {x} {y} ) N ;")
    out.append(f"COMPONENTS {len(components)} ;")
    out += components
    out.append("END COMPONENTS")

    pin_lines = pins()
    out.append(f"PINS {len(pin_lines)} ;")
    out += pin_lines
    out.append("END PINS")

    x1, y1, x2, y2 = KEEPOUT
    out.append("BLOCKAGES 5 ;")
    out += [f"    - LAYER M{level} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;" for level in range(1, 5)]
    out.append(f"    - PLACEMENT RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")
    out.append("END BLOCKAGES")

    supply_lines = supply()
    out.append(f"SPECIALNETS {len(supply_lines)} ;")
    out += supply_lines
    out.append("END SPECIALNETS")

    net_lines = nets()
    out.append(f"NETS {len(net_lines)} ;")
    out += net_lines
    out.append("END NETS")
    out.append("END DESIGN")
    sys.stdout.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
