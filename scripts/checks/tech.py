"""Values of the generated technology set-up"""

import re


def read_tech(path):
    """The ::tech array of tech.tcl, each value as a list of words."""
    values = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set ::tech\(([^)]+)\) (.*)", line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line {line!r}")
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            values[match.group(1)] = value.split()
    return values
