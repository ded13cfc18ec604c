#!/usr/bin/env python3
import re
import sys

text = open(sys.argv[1]).read()

# PORT LIST
header = re.search(r"module\s+seedsnipe_fec\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit("no module seedsnipe_fec header in " + sys.argv[1])
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if not re.fullmatch(r"(output\s+(wire\s+)?(\[[^]]*\]\s*)?)?scan_out", port)]
if len(kept) != len(ports) - 1:
    sys.exit("expected exactly one scan_out port, found %d" % (len(ports) - len(kept)))
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

# DECLARATION
declaration = re.compile(r"\boutput\s+(\[15:0\])\s*scan_out\s*;")
text, count = declaration.subn(r"wire \1 scan_out;", text)
if count != 1 and not re.search(r"output\s+(wire\s+)?\[15:0\]\s*scan_out\b", header.group(1)):
    sys.exit("no declaration of scan_out found")
sys.stdout.write(text)
