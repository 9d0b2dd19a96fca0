#!/usr/bin/env python3
"""Prints a LEF without the named pin, as a bad input of the views check."""

import re
import sys

path, pin = sys.argv[1:3]
text = open(path).read()
block = re.compile(r"^\s*PIN\s+" + re.escape(pin) + r"\n.*?^\s*END\s+" + re.escape(pin) + r"\n", re.S | re.M)
cut, count = block.subn("", text)
if count != 1:
    sys.exit(f"pin {pin} found {count} times in {path}")
sys.stdout.write(cut)
