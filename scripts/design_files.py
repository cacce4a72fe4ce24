#!/usr/bin/env python3
# ============================================================================
# design_files.py
# Print the RTL files that a design JSON names
# ============================================================================

import json
import sys

try:
    with open(sys.argv[1]) as source:
        design = json.load(source)
except FileNotFoundError:
    sys.exit(f"design_files: {sys.argv[1]} is missing")
print(" ".join(design["files"]))
