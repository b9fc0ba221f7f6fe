"""Star-shaped SPEF nets for the flat-timing bad cases: each net a centre node with a lumped cap."""

HEADER = """// Written by {script} beside this file
*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE ""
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


def net(name, cap, pins):
    lines = ["", f"*D_NET {name} {cap}", "*CONN"]
    for pin, direction, cell in pins:
        if cell == "port":
            lines.append(f"*P {pin} {direction}")
        elif cell == "block":
            lines.append(f"*I {pin} {direction}")
        else:
            lines.append(f"*I {pin} {direction} *D {cell}")
    lines += ["*CAP", f"1 {name}:0 {cap}", "*RES"]
    lines += [f"{index} {name}:0 {pin} 0.05" for index, (pin, _, _) in enumerate(pins, 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n"
