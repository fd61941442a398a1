#!/usr/bin/env python3
"""Design description of release 2.2, naming the patched copy of the sources
and of the bench's data."""

import json
import sys

description, source = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(description))
design["files"] = [f"{source}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source}/{path}" for path in design["bench"]["files"]]
design["bench"]["data"] = [f"{source}/{path}" for path in design["bench"]["data"]]
design["model"] = f"{source}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
