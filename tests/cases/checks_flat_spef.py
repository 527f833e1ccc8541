"""Write the SPEF of the small top and its block, 1 fF on every net"""

import argparse
import os

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
{ports}

"""

# Each net's connections: pin, P for a port or I for an instance pin, and direction
BLOCK = {
    "clk": [("clk", "P", "I"), ("first_reg:CLK", "I", "I"), ("last_reg:CLK", "I", "I")],
    "in": [("in", "P", "I"), ("first_reg:D", "I", "I")],
    "n1": [("first_reg:QN", "I", "O"), ("inverter1:A", "I", "I")],
    "n2": [("inverter1:Y", "I", "O"), ("inverter2:A", "I", "I")],
    "n3": [("inverter2:Y", "I", "O"), ("inverter3:A", "I", "I")],
    "n4": [("inverter3:Y", "I", "O"), ("last_reg:D", "I", "I")],
    "out": [("last_reg:QN", "I", "O"), ("out", "P", "O")],
}
TOP = {
    "clk": [("clk", "P", "I"), ("in_reg:CLK", "I", "I"), ("out_reg:CLK", "I", "I"), ("u_block:clk", "I", "I")],
    "a": [("a", "P", "I"), ("in_reg:D", "I", "I")],
    "t1": [("in_reg:QN", "I", "O"), ("u_block:in", "I", "I")],
    "from_block": [("u_block:out", "I", "O"), ("out_buffer:A", "I", "I")],
    "buffered": [("out_buffer:Y", "I", "O"), ("out_reg:D", "I", "I")],
    "y": [("out_reg:QN", "I", "O"), ("y", "P", "O")],
}


def write(path, design, ports, nets):
    with open(path, "w") as stream:
        stream.write(HEADER.format(design=design, ports=ports))
        for name, pins in nets.items():
            stream.write(f"*D_NET {name} 1.0\n*CONN\n")
            stream.writelines(f"*{kind} {pin} {direction}\n" for pin, kind, direction in pins)
            stream.write(f"*CAP\n1 {name}:1 1.0\n*END\n\n")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("folder")
parser.add_argument("--leave-out", metavar="NET",
                    help="a net to write without parasitics, into flat_LEVEL_without_NET.spef")
options = parser.parse_args()
levels = [("block", "clk I\nin I\nout O", BLOCK), ("top", "clk I\na I\ny O", TOP)]
if options.leave_out and not any(options.leave_out in nets for _, _, nets in levels):
    parser.error(f"no net {options.leave_out} in either level")

# Write each level, the left-out net's level under its own name
os.makedirs(options.folder, exist_ok=True)
for level, ports, nets in levels:
    name = f"flat_{level}"
    if options.leave_out in nets:
        nets = {net: pins for net, pins in nets.items() if net != options.leave_out}
        name += f"_without_{options.leave_out}"
    write(os.path.join(options.folder, f"{name}.spef"), f"flat_{level}", ports, nets)
