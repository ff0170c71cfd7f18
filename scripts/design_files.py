#!/usr/bin/env python3
# ============================================================================
# design_files.py    RTL file list of a design description
# ============================================================================

import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
for folder in design.get("inc") or []:
    print(f"+incdir+{folder}")
for name in design["files"]:
    print(name)
