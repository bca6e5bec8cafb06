#!/usr/bin/env python3
"""Generates the made-up DEF inputs of the spare group check in this folder."""

from pathlib import Path

SITE = 54
ROW_HEIGHT = 270
ROW_COUNT = 40

# Two groups, each of a NAND, an inverter, a mux, a scan flop and a tie cell
GROUP = [
    ("nand0", "NAND2xp5_ASAP7_75t_R", 216),
    ("inv0", "INVx1_ASAP7_75t_R", 162),
    ("mux0", "AO22x1_ASAP7_75t_R", 486),
    ("flop0", "SDFHx1_ASAP7_75t_R", 1350),
    ("tie0", "TIELOx1_ASAP7_75t_R", 162),
]
GROUP_SITES = [(7506, 5400), (22518, 5400)]


def spare_group(number, x, y, members):
    lines = []
    for role, master, width in members:
        lines.append(f"    - spare_g{number:03d}_{role} {master} + PLACED ( {x} {y} ) N ;")
        x += width
    return lines


def layout(name, row_sites=555, extra_flops=0, spares=True, ring=True, mux_master=None, odd_role=False,
           row_property=False):
    components = []

    # Logic, taps, fill and a memory. Fill and the memory must not count as cell area.
    for index in range(40):
        components.append(f"    - logic_flop{index} SDFHx1_ASAP7_75t_R + PLACED ( {1080 + (index % 20) * 1404} "
                          f"{(1 + index // 20) * ROW_HEIGHT * 4} ) N ;")
    for index in range(extra_flops):
        components.append(f"    - extra_flop{index} SDFHx1_ASAP7_75t_R + PLACED ( {1080 + (index % 20) * 1404} "
                          f"{(14 + index // 20) * ROW_HEIGHT} ) N ;")
    for index in range(ROW_COUNT):
        components.append(f"    - TAP_{index} TAPCELL_ASAP7_75t_R + PLACED ( 0 {index * ROW_HEIGHT} ) N ;")
    for index in range(300):
        components.append(f"    - FILLER_{index} DECAPx10_ASAP7_75t_R + PLACED ( {(index % 25) * 1188} "
                          f"{(28 + index // 25) * ROW_HEIGHT} ) N ;")
    components.append("    - u_memory fakeram7_256x32 + FIXED ( 31000 5000 ) N ;")

    # Spare groups
    if spares:
        for number, (x, y) in enumerate(GROUP_SITES):
            members = list(GROUP)
            if number == 0:
                members.append(("ringflop0" if ring else "flop1", "SDFHx1_ASAP7_75t_R", 1350))
            if mux_master and number == 1:
                members = [(role, mux_master if role.startswith("mux") else master, width)
                           for role, master, width in members]
            if odd_role and number == 1:
                members.append(("buf0", "BUFx2_ASAP7_75t_R", 324))
            components += spare_group(number, x, y, members)

    rows = [f"ROW ROW_{index} asap7sc7p5t 0 {index * ROW_HEIGHT} {'N' if index % 2 == 0 else 'FS'} "
            f"DO {row_sites} BY 1 STEP {SITE} 0 ;" for index in range(ROW_COUNT)]
    if row_property:
        rows[-1] = rows[-1][:-1] + '+ PROPERTY region "spare" ;'

    text = "\n".join([
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN spare_case ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {max(row_sites * SITE, 40000)} 50000 ) ;",
        *rows,
        f"COMPONENTS {len(components)} ;",
        *components,
        "END COMPONENTS",
        "END DESIGN",
        "",
    ])
    (Path(__file__).parent / f"{name}.def").write_text(text)


layout("good")
layout("no_spares", spares=False)
layout("low_share", extra_flops=240)
layout("far_reach", row_sites=1111)
layout("no_ring_group", ring=False)
layout("wrong_master", mux_master="AO21x1_ASAP7_75t_R")
layout("bad_name", odd_role=True)
layout("bad_row", row_property=True)
