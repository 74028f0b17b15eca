#!/usr/bin/env python3
"""Copy a netlist with the master of its first inverter renamed to a cell that no LEF holds."""

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
faulty, count = re.subn(r"^(\s*)INVx\w+(\s)", r"\1UNKNOWN_CELL\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"no inverter in {sys.argv[1]}")
Path(sys.argv[2]).write_text(faulty)
