#!/usr/bin/env python3
# ============================================================================
# tile_budgets.py    Tile port budgets from the flat paths
# ============================================================================

import argparse
import sys
import tomllib

UNCERTAINTY_PS = 27


def read_budgets(path):
    budgets = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "tile_budget":
                budgets[words[1]] = (words[2], float(words[3]), float(words[4]), words[5])
    if not budgets:
        sys.exit(f"tile_budgets.py: no tile_budget line in {path}")
    return budgets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", help="flat figures of the slow corner in one mode")
    parser.add_argument("--config", default="signoff/roi_tile.toml")
    parser.add_argument("--mode", required=True)
    arguments = parser.parse_args()

    with open(arguments.config, "rb") as stream:
        modes = {mode["name"]: mode for mode in tomllib.load(stream)["mode"]}
    variables = modes[arguments.mode]["vars"]
    period = float(variables["PERIOD_PS"])
    budgets = read_budgets(arguments.figures)

    # An input's top part is when its worst path enters the tile, after the
    # mean clock arrival at the tile's registers. An output's is what that
    # path leaves after it leaves the tile. The derived budget gives each
    # level half of the flat slack.
    print(f"{'budget':14s} {'dir':6s} {'top':>7s} {'tile':>7s} {'slack':>7s} {'derived':>8s} {'set':>6s}  tile")
    failed = 0
    limit = period - UNCERTAINTY_PS
    for variable, (direction, crossing, slack, tile) in budgets.items():
        if variable not in variables:
            print(f"FAIL  {variable} is no variable of {arguments.mode}")
            failed += 1
            continue
        if direction == "input":
            top = crossing
            own = limit - top - slack
        else:
            own = crossing
            top = limit - own - slack
        derived = top + slack / 2.0
        configured = float(variables[variable])
        print(f"{variable:14s} {direction:6s} {top:7.1f} {own:7.1f} {slack:7.1f} {derived:8.1f} {configured:6.0f}  {tile}")
        if configured < top:
            print(f"FAIL  {variable} of {configured:.0f} ps is below the top's part of {top:.1f} ps")
            failed += 1
    print(f"{len(budgets) - failed} of {len(budgets)} tile budgets cover the top's part in {arguments.mode}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
