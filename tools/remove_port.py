"""Turns an output port of a flat netlist into a plain wire, for eqcheck."""

import re
import sys


def main():
    netlist, port, output = sys.argv[1:4]
    text = open(netlist).read()
    header_end = text.index(");")
    header = text[:header_end]
    header = re.sub(r",\s*\b%s\b(?=\s*$)" % port, "", header)
    header = re.sub(r"\b%s\b\s*,\s*" % port, "", header)
    body = re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % port, r"\1wire\2", text[header_end:], count=1, flags=re.M)
    open(output, "w").write(header + body)


if __name__ == "__main__":
    main()
