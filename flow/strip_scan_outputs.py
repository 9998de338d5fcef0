#!/usr/bin/env python3
"""Copy of a flat netlist without the scan_out port, for the equivalence check.

The scan outputs exist only once the chains are stitched, so the reference
leaves them out and the netlist copy turns them into an inner wire.
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("scan_out is not a port of the netlist")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, declarations = re.subn(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
if declarations != 1:
    sys.exit(f"scan_out: {declarations} declarations found")
open(target, "w").write(text)
