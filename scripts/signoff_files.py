#!/usr/bin/env python3
"""Print one [files] entry of a sign-off configuration, with its variables expanded."""

import os
import sys
import tomllib

with open(sys.argv[1], "rb") as stream:
    files = tomllib.load(stream).get("files", {})
print(os.path.expandvars(files.get(sys.argv[2], "")))
