#!/usr/bin/env python3
"""Write the [power] sources of a sign-off configuration as NET LAYER X Y lines."""
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    power = tomllib.load(handle)["power"]
if not power.get("sources"):
    sys.exit(f"{sys.argv[1]}: no [power] sources")
for net, points in power["sources"].items():
    for layer, x, y in points:
        print(net, layer, x, y)
