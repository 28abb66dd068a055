#!/usr/bin/env python3
"""Write a copy of a LEF abstract without its pins' antenna gate and diffusion areas."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: strip_antenna.py ABSTRACT OUTPUT")
text = open(sys.argv[1]).read()
stripped, count = re.subn(r"^\s*ANTENNA(GATE|DIFF)AREA .*;\n", "", text, flags=re.M)
if count == 0:
    sys.exit(f"{sys.argv[1]} has no antenna gate or diffusion area")
with open(sys.argv[2], "w") as handle:
    handle.write(stripped)
print(f"{sys.argv[2]}: {count} antenna area lines removed")
