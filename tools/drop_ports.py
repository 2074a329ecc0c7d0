"""Turns output ports of a gate netlist's top module into internal wires.

The equivalence check compares functional outputs only, so the scan outputs
that the layout adds are taken off both sides.
"""
import re
import sys


def main():
    source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
    ports = sys.argv[4:]
    text = open(source).read()
    start = text.index(f"module {top} (")
    header_end = text.index(");", start)
    header = text[start:header_end]
    for port in ports:
        header, count = re.subn(rf"\s*\b{re.escape(port)},", "", header)
        if count == 0:
            header, count = re.subn(rf",\s*\b{re.escape(port)}\b", "", header)
        if count != 1:
            sys.exit(f"port {port} not found once in the header of {top}")
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(rf"\boutput(\s+\[[^]]+\])?\s+{re.escape(port)};", rf"wire\1 {port};", body, count=1)
        if count != 1:
            sys.exit(f"declaration of output {port} not found")
    open(target, "w").write(text[:start] + header + body)


if __name__ == "__main__":
    main()
