#!/usr/bin/env python3
# Bad inputs for tests/scan/run.sh, generated from a good netlist and chain list
# Usage: scan_bad_inputs.py NETLIST CHAINS FOLDER
#   chains_swapped.txt  the flop lists of chains 2 and 7 exchanged, so both lengths are wrong
#   netlist_broken.v    chain 5 open at the SI of its 600th flop, and an extra inverter
#                     ahead of the SI of the 40th flop of chain 1
import os
import re
import sys

netlist_path, chains_path, folder = sys.argv[1:4]
os.makedirs(folder, exist_ok=True)

# Chain list with two flop lists exchanged
headers = []
members = {}
comments = []
for line in open(chains_path):
    fields = line.split()
    if line.startswith("#"):
        comments.append(line)
    elif fields and fields[0] == "chain":
        headers.append(fields)
        members[fields[1]] = []
    elif fields:
        members[headers[-1][1]].append(line)
members["2"], members["7"] = members["7"], members["2"]
with open(os.path.join(folder, "chains_swapped.txt"), "w") as out:
    out.writelines(comments)
    for index, domain, scan_in, scan_out, _ in (header[1:] for header in headers):
        if index in ("2", "7"):
            domain = {"2": "apb_clk", "7": "clk"}[index]
        out.write(f"chain {index} {domain} {scan_in} {scan_out} {len(members[index])}\n")
        out.writelines(members[index])

# Netlist with one chain open and one with an extra inversion
open_flop = members["5"][599].strip().replace("\\", "")
inverted_flop = members["1"][39].strip().replace("\\", "")
lines = open(netlist_path).readlines()
current = None
found = set()
for number, line in enumerate(lines):
    match = re.match(r'^ \w+ \\?(\S+)\s+\(', line)
    if match:
        current = match.group(1)
    if current in (open_flop, inverted_flop) and ".SI(" in line:
        if current == open_flop:
            lines[number] = re.sub(r'\.SI\([^)]*\)', '.SI()', line)
        else:
            source = re.search(r'\.SI\(([^)]*)\)', line).group(1)
            lines[number] = line.replace(f".SI({source})", ".SI(scan_case_inverted)")
            inverter = f" INVx1_ASAP7_75t_L scan_case_inverter (.A({source}), .Y(scan_case_inverted));\n"
        found.add(current)
    if ");" in line:
        current = None
if found != {open_flop, inverted_flop}:
    sys.exit(f"scan_bad_inputs: SI pins not found on {open_flop} and {inverted_flop}")
end = max(number for number, line in enumerate(lines) if line.startswith("endmodule"))
lines.insert(end, inverter)
module_line = next(number for number, line in enumerate(lines) if line.startswith("module baltoro_phs"))
header_end = next(number for number in range(module_line, len(lines)) if lines[number].rstrip().endswith(");"))
lines.insert(header_end + 1, " wire scan_case_inverted;\n")
with open(os.path.join(folder, "netlist_broken.v"), "w") as out:
    out.writelines(lines)
print(f"scan_bad_inputs: wrote {folder}/chains_swapped.txt and {folder}/netlist_broken.v")
