#!/usr/bin/env python3
"""The modes of a sign-off configuration, or the constraint files of one of them."""

import sys
import tomllib

with open(sys.argv[1], "rb") as config:
    modes = {mode["name"]: mode["sdc"] for mode in tomllib.load(config).get("mode", [])}
if not modes:
    sys.exit(f"{sys.argv[1]}: no [[mode]]")
if len(sys.argv) > 2:
    if sys.argv[2] not in modes:
        sys.exit(f"{sys.argv[1]}: no mode {sys.argv[2]}")
    print(" ".join(modes[sys.argv[2]]))
else:
    print(" ".join(modes))
