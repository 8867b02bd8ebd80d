#!/usr/bin/env python3
"""Write the small bad layouts and IR results that the layout checks must reject."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000


def component(name, master, x, y, orient="N"):
    return f"    - {name} {master} + PLACED ( {round(x * UNITS)} {round(y * UNITS)} ) {orient} ;"


def write_def(path, components, nets=(), pins=(), die=1000.0):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN bad ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {round(die * UNITS)} {round(die * UNITS)} ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS"]
    if pins:
        lines += [f"PINS {len(pins)} ;", *pins, "END PINS"]
    lines += [f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def spares():
    """250 gates on a 60 um grid in a 1 mm die, and in one corner a spare gate with an input left open
    and a spare flip-flop whose clock is tied low."""
    components = []
    for index in range(250):
        components.append(component(f"logic_{index}", "sg13g2_nand2_1", 20 + 60 * (index % 16), 20 + 60 * (index // 16)))
    components.append(component("spare_0_0", "sg13g2_nand2_1", 30, 30))
    components.append(component("spare_0_1", "sg13g2_sdfrbpq_1", 40, 30))
    components.append(component("spare_0_tie_0", "sg13g2_tielo", 60, 30))
    pins = " ".join(f"( spare_0_1 {pin} )" for pin in ("D", "SCD", "SCE", "CLK", "RESET_B"))
    nets = [f"    - spare_0_low_0 ( spare_0_tie_0 L_LO ) ( spare_0_0 A ) {pins} ;"]
    write_def(os.path.join(HERE, "spares.def"), components, nets)


def spares_used():
    """A metal-only ECO's plan that takes a spare gate, a spare flip-flop whose scan input was moved onto
    a logic net, a spare flip-flop whose inputs are all still tied and a spare that the layout lacks."""
    components = [component(f"logic_{index}", "sg13g2_nand2_1", 20 + 60 * (index % 16), 20 + 60 * (index // 16))
                  for index in range(250)]
    components.append(component("spare_0_0", "sg13g2_nand2_1", 30, 30))
    components.append(component("spare_0_1", "sg13g2_sdfrbpq_1", 40, 30))
    components.append(component("spare_0_2", "sg13g2_sdfrbpq_1", 60, 30))
    components.append(component("spare_0_tie_0", "sg13g2_tielo", 80, 30))
    components.append(component("clock_buffer", "sg13g2_buf_4", 100, 30))
    tied = " ".join(f"( spare_0_2 {pin} )" for pin in ("D", "SCD", "SCE", "RESET_B"))
    nets = [f"    - spare_0_low_0 ( spare_0_tie_0 L_LO ) ( spare_0_0 B ) ( spare_0_1 SCE ) ( spare_0_1 RESET_B ) {tied} ;",
            "    - eco_a ( logic_0 Y ) ( spare_0_0 A ) ;",
            "    - eco_b ( spare_0_0 Y ) ( spare_0_1 D ) ( spare_0_1 SCD ) ;",
            "    - clock ( clock_buffer X ) ( spare_0_1 CLK ) ( spare_0_2 CLK ) ;"]
    write_def(os.path.join(HERE, "spares_used.def"), components, nets)
    with open(os.path.join(HERE, "spares_plan.tcl"), "w") as handle:
        handle.write("set eco_spares_used {spare_0_0 spare_0_1 spare_0_2 spare_7_1}\n")


def decap():
    """100 gates and one small decap cell."""
    components = [component(f"logic_{index}", "sg13g2_nand2_1", 10 + 5 * (index % 20), 10 + 3.78 * (index // 20))
                  for index in range(100)]
    components.append(component("DECAP_0", "sg13g2_decap_4", 200, 10))
    write_def(os.path.join(HERE, "decap.def"), components)


def pads():
    """A pad ring of eight pads on two sides."""
    components = []
    pins = []
    nets = []
    for index in range(4):
        y = 300 + 100 * index
        name = f"pad_west_{index:02d}_in_{index}"
        components.append(component(name, "sg13g2_IOPadIn", 140, y, "FW"))
        components.append(component(f"IO_BOND_{name}", "bondpad_70x70", 70, y, "FW"))
        pins.append(f"    - in_{index} + NET in_{index} + DIRECTION INPUT + USE SIGNAL ;")
        nets.append(f"    - in_{index} ( PIN in_{index} ) ( {name} pad ) ( IO_BOND_{name} pad ) ;")
    for index, cell in enumerate(["sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadVdd", "sg13g2_IOPadVss"]):
        x = 300 + 100 * index
        name = f"pad_north_{index:02d}_supply"
        components.append(component(name, cell, x, 680, "FS"))
        components.append(component(f"IO_BOND_{name}", "bondpad_70x70", x, 860, "FS"))
    write_def(os.path.join(HERE, "pads.def"), components, nets, pins)


def ir_results():
    """Runs of both loads in which the receive load drops 25 mV on VDD, and runs whose activity reached
    the ports alone."""
    annotated = {"ir": 150580, "ir_sparse": 49}
    for folder, pins in annotated.items():
        for load, vdd, vss in (("receive", 1.175, 0.004), ("bist", 1.195, 0.003)):
            if folder == "ir_sparse":
                vdd, vss = 1.196, 0.002
            work = os.path.join(HERE, folder, load)
            os.makedirs(work, exist_ok=True)
            with open(os.path.join(work, "activity.txt"), "w") as handle:
                handle.write(f"build/activity/{load}.vcd\n")
            with open(os.path.join(work, "ir.log"), "w") as handle:
                handle.write(f"Annotated {pins} pin activities.\n")
                handle.write(f"vcd         {pins}\n")
                handle.write(f"unannotated {151340 - pins:5d}\n")
                handle.write("Macro                  4.00e-02   0.00e+00   4.00e-06   4.00e-02  40.0%\n")
                handle.write("Total                  9.00e-02   1.00e-02   1.00e-05   1.00e-01 100.0%\n")
            for net, volts in (("VDD", vdd), ("VSS", vss)):
                with open(os.path.join(work, f"{net}.voltages.csv"), "w") as handle:
                    handle.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
                    handle.write(f"cell_a,{net},Metal1,10.0,10.0,{volts}\n")
                    handle.write(f"cell_b,{net},Metal1,20.0,10.0,{1.2 if net == 'VDD' else 0.0}\n")


if __name__ == "__main__":
    spares()
    spares_used()
    decap()
    pads()
    ir_results()
