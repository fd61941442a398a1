#!/usr/bin/env python3
"""Design description of release 1.1, naming the patched copy of the sources."""

import json
import sys

description, source = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(description))
design["files"] = [f"{source}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{source}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
