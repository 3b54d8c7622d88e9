#!/usr/bin/env python3
"""Copy a flat netlist with some output ports made internal wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(");")
header, body = text[:header_end], text[header_end:]
for port in ports:
    header, count = re.subn(r"\s*\\?" + re.escape(port) + r"\s*,", "", header, count=1)
    if count == 0:
        header, count = re.subn(r",\s*\\?" + re.escape(port) + r"\b\s*", "", header, count=1)
    if count == 0:
        sys.exit(f"strip_ports: port {port} not in the module header")
    body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", body, count=1)
    if count == 0:
        sys.exit(f"strip_ports: no output declaration of {port}")
open(target, "w").write(header + body)
