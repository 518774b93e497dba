"""The SI pin of one scan flop, the middle one by name, tied low in a copy of the netlist.

scan_shift.sh must fail on the chain that holds it and name that chain.
Usage: tied_scan_input.py NETLIST COPY
"""
import re
import sys

source, copy = sys.argv[1:3]
text = open(source).read()

# Instances as OpenROAD writes them, one pin per line, names escaped where needed.
instance = re.compile(r"^ (SDF[HL]\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
scan_input = re.compile(r"\.SI\((\\\S+ |[^()\s]+)\)")

flops = sorted((match.group(2).strip(), match) for match in instance.finditer(text)
               if scan_input.search(match.group(3)))
if not flops:
    sys.exit("tied_scan_input: no scan flop with a connected SI pin")
name, match = flops[len(flops) // 2]

pins = scan_input.sub(".SI(1'b0)", match.group(3), count=1)
text = text[:match.start(3)] + pins + text[match.end(3):]
open(copy, "w").write(text)
print(f"tied_scan_input: SI of {name} tied low")
