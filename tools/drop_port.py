#!/usr/bin/env python3
# ==============================================================================
# drop_port.py : a netlist copy without one output port
# ==============================================================================
"""Copies a flat Verilog netlist from standard input, with the named output
port left out of the port list and declared as a plain wire instead, since
eqcheck compares every port that the netlist has."""

import re
import sys


def main():
    port = sys.argv[1]
    text = sys.stdin.read()
    header_end = text.index(";")
    header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), " ", text[:header_end])
    header = re.sub(r",\s*\)", ")", header)
    body = re.sub(r"\boutput(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text[header_end:])
    sys.stdout.write(header + body)


if __name__ == "__main__":
    main()
