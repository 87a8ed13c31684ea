#!/usr/bin/env python3
"""Copy a flat netlist without some output ports, whose drivers then drive nothing."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py IN.v OUT.v PORT..")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as stream:
        text = stream.read()
    for port in ports:
        declaration = re.compile(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\s*$" % re.escape(port), re.M)
        if not declaration.search(text):
            sys.exit("drop_ports: no output %s in %s" % (port, source))
        text = declaration.sub("  wire \\1%s_dropped;" % port, text)
        header_end = text.index(");")
        header = re.sub(r"(,\s*)?\b%s\b(?=\s*[,)])" % re.escape(port), "", text[:header_end], count=1)
        header = re.sub(r"\(\s*,", "(", header)
        text = header + text[header_end:]
        text = re.sub(r"(?<![\w\\])%s(?=\s*[\[)])" % re.escape(port), "%s_dropped" % port, text)
    with open(target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
