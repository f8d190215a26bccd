#!/usr/bin/env python3
# ============================================================================
# mode_vars.py    A timing mode's variables and constraints
# ============================================================================
"""Prints what a mode of a sign-off configuration gives its constraints.

    mode_vars.py vars signoff/roi_tile.toml func30   -> PERIOD_PS=831 ...
    mode_vars.py sdc  signoff/roi_tile.toml func30   -> constraints/roi_tile_func.sdc
"""

import sys
import tomllib


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("vars", "sdc"):
        sys.exit("usage: mode_vars.py vars|sdc CONFIGURATION MODE")
    what, path, name = sys.argv[1:]

    with open(path, "rb") as stream:
        configuration = tomllib.load(stream)

    modes = [mode for mode in configuration.get("mode", []) if mode.get("name") == name]
    if len(modes) != 1:
        sys.exit(f"mode_vars.py: {path} has {len(modes)} modes named {name}")
    mode = modes[0]

    if what == "sdc":
        print(" ".join(mode["sdc"]))
        return
    for key, value in mode.get("vars", {}).items():
        if not key.isidentifier() or any(c.isspace() for c in str(value)):
            sys.exit(f"mode_vars.py: {key} = {value!r} of mode {name} is not a plain word")
        print(f"{key}={value}", end=" ")
    print()


if __name__ == "__main__":
    main()
