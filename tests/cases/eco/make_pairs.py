#!/usr/bin/env python3
"""Writes a small frozen layout and its ECO versions, each but clean.def bad in exactly one way."""
import argparse
import copy
from pathlib import Path

SITE = 54
ROW_HEIGHT = 270
ROW_X = 2160
ROW_Y = 2160
ROW_SITES = 200
ROWS = 6
GAP = 540

WIDTHS = {
    "BUFx2_ASAP7_75t_R": 270,
    "BUFx4_ASAP7_75t_R": 378,
    "ICGx1_ASAP7_75t_R": 972,
    "DFFHQNx1_ASAP7_75t_R": 1080,
    "NAND2xp5_ASAP7_75t_R": 216,
    "INVx1_ASAP7_75t_R": 162,
    "TAPCELL_ASAP7_75t_R": 108,
    "FILLER_ASAP7_75t_R": 108,
    "DECAPx2_ASAP7_75t_R": 324,
}

ROW_CELLS = [
    [(f"reg_{index}", "DFFHQNx1_ASAP7_75t_R") for index in range(4)],
    [(f"reg_{index}", "DFFHQNx1_ASAP7_75t_R") for index in range(4, 8)],
    [("clkbuf_0_clk", "BUFx4_ASAP7_75t_R"), ("clkbuf_1_0__f_clk", "BUFx4_ASAP7_75t_R"),
     ("clkbuf_1_1__f_clk", "BUFx4_ASAP7_75t_R"), ("u_gate.u_icg", "ICGx1_ASAP7_75t_R")],
    [(f"u_buf_{index}", "BUFx2_ASAP7_75t_R") for index in range(6)]
    + [(f"u_nand_{index}", "NAND2xp5_ASAP7_75t_R") for index in range(4)]
    + [(f"u_inv_{index}", "INVx1_ASAP7_75t_R") for index in range(2)],
    [("FILLER_4_0", "FILLER_ASAP7_75t_R"), ("FILLER_4_1", "FILLER_ASAP7_75t_R")],
    [("DECAP_5_0", "DECAPx2_ASAP7_75t_R")],
]

CLOCK_NETS = [
    ("clk", [("PIN", "clk"), ("clkbuf_0_clk", "A")]),
    ("clknet_0_clk", [("clkbuf_0_clk", "Y"), ("clkbuf_1_0__f_clk", "A"), ("clkbuf_1_1__f_clk", "A")]),
    ("clknet_1_0__f_clk", [("clkbuf_1_0__f_clk", "Y"), ("reg_0", "CLK"), ("reg_1", "CLK"), ("reg_2", "CLK"),
                           ("reg_3", "CLK"), ("u_bank.u_macro", "clk"), ("u_gate.u_icg", "CLK")]),
    ("clknet_1_1__f_clk", [("clkbuf_1_1__f_clk", "Y"), ("reg_4", "CLK"), ("reg_5", "CLK")]),
    ("gated_clk", [("u_gate.u_icg", "GCLK"), ("reg_6", "CLK"), ("reg_7", "CLK")]),
]

SIGNAL_NETS = [
    ("en", [("PIN", "en"), ("u_gate.u_icg", "ENA")]),
    ("in_data", [("PIN", "in_data"), ("u_buf_0", "A")]),
    ("data_0", [("u_buf_0", "Y"), ("u_nand_0", "A"), ("u_nand_1", "A")]),
    ("data_1", [("u_nand_0", "Y"), ("u_inv_0", "A")]),
    ("data_2", [("u_inv_0", "Y"), ("reg_0", "D")]),
    ("out_data", [("u_buf_5", "Y"), ("PIN", "out_data")]),
]

PINS = [
    ("clk", "INPUT", "CLOCK", 6000),
    ("en", "INPUT", "SIGNAL", 7008),
    ("in_data", "INPUT", "SIGNAL", 8016),
    ("out_data", "OUTPUT", "SIGNAL", 9024),
]


def frozen_design():
    components = {}
    for row, cells in enumerate(ROW_CELLS):
        y = ROW_Y + row * ROW_HEIGHT
        orient = "FS" if row % 2 == 0 else "N"
        components[f"TAP_{row}"] = ["TAPCELL_ASAP7_75t_R", "FIXED", ROW_X, y, orient]
        x = ROW_X + WIDTHS["TAPCELL_ASAP7_75t_R"] + GAP
        for name, master in cells:
            components[name] = [master, "PLACED", x, y, orient]
            x += WIDTHS[master] + GAP
    components["u_bank.u_macro"] = ["fakeram7_256x32", "FIXED", 24000, 3840, "N"]
    pins = {name: [direction, use, x, 42] for name, direction, use, x in PINS}
    grid = {"VDD": [], "VSS": []}
    right = ROW_X + ROW_SITES * SITE
    for row in range(ROWS + 1):
        supply = "VSS" if row % 2 == 0 else "VDD"
        y = ROW_Y + row * ROW_HEIGHT
        grid[supply].append(f"M1 18 + SHAPE FOLLOWPIN ( {ROW_X} {y} ) ( {right} * )")
    top = ROW_Y + ROWS * ROW_HEIGHT
    grid["VDD"].append(f"M4 96 + SHAPE STRIPE ( 4000 {ROW_Y} ) ( * {top} )")
    grid["VSS"].append(f"M4 96 + SHAPE STRIPE ( 8000 {ROW_Y} ) ( * {top} )")
    return {"components": components, "pins": pins, "grid": grid}


def write(path, design, cut=False):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN eco_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 50000 ) ;"]
    for row in range(ROWS):
        orient = "FS" if row % 2 == 0 else "N"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {ROW_X} {ROW_Y + row * ROW_HEIGHT} {orient} "
                     f"DO {ROW_SITES} BY 1 STEP {SITE} 0 ;")

    components = design["components"]
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, (master, status, x, y, orient) in components.items():
        source = "" if master.startswith(("TAPCELL", "FILLER", "DECAP", "fakeram")) else " + SOURCE NETLIST"
        lines.append(f"    - {name} {master}{source} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(design['pins'])} ;")
    for name, (direction, use, x, y) in design["pins"].items():
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}")
        lines.append("      + PORT")
        lines.append("        + LAYER M5 ( -12 -42 ) ( 12 42 )")
        lines.append(f"        + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")

    lines.append("SPECIALNETS 2 ;")
    for supply, shapes in design["grid"].items():
        use = "POWER" if supply == "VDD" else "GROUND"
        lines.append(f"    - {supply} ( * {supply} ) + USE {use}")
        lines.append(f"      + ROUTED {shapes[0]}")
        lines.extend(f"      NEW {shape}" for shape in shapes[1:])
        lines.append("      ;")
    lines.append("END SPECIALNETS")

    nets = CLOCK_NETS + SIGNAL_NETS
    lines.append(f"NETS {len(nets)} ;")
    for index, (name, connections) in enumerate(nets):
        x = ROW_X + index * 4 * SITE
        use = "CLOCK" if (name, connections) in CLOCK_NETS else "SIGNAL"
        pairs = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        lines.append(f"    - {name} {pairs} + USE {use}")
        lines.append(f"      + ROUTED M2 ( {x} {ROW_Y + 135} ) ( {x + 1080} * )")
        lines.append(f"      NEW M3 ( {x + 1080} {ROW_Y + 135} ) ( * {ROW_Y + 675} )")
        lines.append("      ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    if cut:
        lines = lines[:len(lines) * 2 // 3]
    Path(path).write_text("\n".join(lines) + "\n")


def edited(design, change):
    result = copy.deepcopy(design)
    change(result)
    return result


def resize(name, master):
    def change(design):
        design["components"][name][0] = master
    return change


def move(name, dx, dy):
    def change(design):
        component = design["components"][name]
        component[2] += dx
        component[3] += dy
        if dy:
            component[4] = "FS" if (component[3] - ROW_Y) // ROW_HEIGHT % 2 == 0 else "N"
    return change


# a legal round: a resize at exactly 4% of the 25 instances, a move of 4.968 um and the fill renewed
def clean(design):
    resize("u_buf_2", "BUFx4_ASAP7_75t_R")(design)
    move("u_inv_0", -4698, ROW_HEIGHT)(design)
    filler = design["components"].pop("FILLER_4_1")
    design["components"]["FILLER_4_2"] = [filler[0], filler[1], filler[2] + 3240, filler[3], filler[4]]


def over_budget(design):
    resize("u_buf_1", "BUFx4_ASAP7_75t_R")(design)
    resize("u_nand_1", "NAND2x1_ASAP7_75t_R")(design)


def grid_shape(design):
    design["grid"]["VSS"][-1] = design["grid"]["VSS"][-1].replace("8000", "8048")


def moved_pin(design):
    design["pins"]["in_data"][2] += 144


CASES = {
    "clean": clean,
    "over_budget": over_budget,
    "long_move": move("u_buf_1", 5778, ROW_HEIGHT),
    "grid_shape": grid_shape,
    "moved_macro": move("u_bank.u_macro", 96, 0),
    "moved_pin": moved_pin,
    "clock_buffer": resize("clkbuf_1_1__f_clk", "BUFx8_ASAP7_75t_R"),
    "clock_gate": move("u_gate.u_icg", 4 * SITE, 0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent))
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    design = frozen_design()
    write(out / "frozen.def", design)
    for name, change in CASES.items():
        write(out / f"{name}.def", edited(design, change))
    write(out / "truncated.def", design, cut=True)


if __name__ == "__main__":
    main()
