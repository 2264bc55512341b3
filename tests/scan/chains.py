#!/usr/bin/env python3
# Chain list against the netlist: plusargs for the scan bench, one a line
# Usage: chains.py NETLIST CHAINS
import re
import sys

netlist_path, chains_path = sys.argv[1:3]
errors = []

# Masters and output pins of every instance
instance_line = re.compile(r'^ (\w+) (\\\S+|\w+)\s+\(')
masters = {}
outputs = {}
current = None
for line in open(netlist_path):
    match = instance_line.match(line)
    if match:
        current = match.group(2).lstrip("\\")
        masters[current] = match.group(1)
        outputs[current] = set()
    if current is not None:
        for pin in re.findall(r'\.(QN?)\(', line):
            outputs[current].add(pin)
        if ");" in line:
            current = None

# The list names flops as the database does, with brackets escaped
chains = []
for number, line in enumerate(open(chains_path), 1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    fields = line.split()
    if fields[0] == "chain":
        if len(fields) != 6:
            errors.append(f"line {number}: chain header needs 6 fields")
            continue
        index, domain, scan_in, scan_out, length = fields[1:]
        chains.append({"index": int(index), "domain": domain, "length": int(length), "flops": [],
                       "ports": (scan_in, scan_out)})
    elif chains:
        chains[-1]["flops"].append(line.replace("\\", ""))
    else:
        errors.append(f"line {number}: flop before the first chain header")

seen = {}
for chain in chains:
    index = chain["index"]
    if chain["ports"] != (f"scan_in[{index}]", f"scan_out[{index}]"):
        errors.append(f"chain {index}: ports {chain['ports'][0]} and {chain['ports'][1]} do not match its number")
    if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
        errors.append(f"chain {index}: header gives {chain['length']} flops, the list has {len(chain['flops'])}")
    inverting = 0
    for flop in chain["flops"]:
        if flop in seen:
            errors.append(f"chain {index}: {flop} is already in chain {seen[flop]}")
        seen[flop] = index
        if flop not in masters:
            errors.append(f"chain {index}: {flop} is not in the netlist")
        elif not masters[flop].startswith("SDF"):
            errors.append(f"chain {index}: {flop} is a {masters[flop]}, not a scan flop")
        elif "QN" in outputs[flop]:
            inverting += 1
        elif "Q" not in outputs[flop]:
            errors.append(f"chain {index}: {flop} has no output connected")
    chain["inverting"] = inverting

# Spare flops stand outside every chain, with their clock tied off
for flop, master in masters.items():
    if master.startswith("SDF") and flop not in seen and not re.match(r"spare_g\d{2,}_", flop):
        errors.append(f"scan flop {flop} is in no chain")

indices = sorted(chain["index"] for chain in chains)
if indices != list(range(len(chains))) or not chains:
    errors.append(f"chains must be numbered 0 to {len(chains) - 1}, found {indices}")

for error in errors:
    print("error: " + error, file=sys.stderr)
if errors:
    sys.exit(1)

print(f"+chains={len(chains)}")
for chain in chains:
    index = chain["index"]
    print(f"+domain{index}={chain['domain']}")
    print(f"+length{index}={chain['length']}")
    print(f"+inverting{index}={chain['inverting']}")
