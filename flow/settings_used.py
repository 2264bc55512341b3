#!/usr/bin/env python3
"""Print the settings of flow/settings.tcl that a stage script reads, with the scripts it sources."""

import re
import sys

SETTING = re.compile(r'^set (\w+) (.*?)\s*$')
REFERENCE = re.compile(r'\$\{?(?:::)?(\w+)')
SOURCE = re.compile(r'^\s*source\s+(flow/\S+\.tcl)\s*$', re.M)


def read_scripts(path, seen):
    if path in seen:
        return ""
    seen.add(path)
    text = open(path).read()
    return text + "".join(read_scripts(found, seen) for found in SOURCE.findall(text))


def main():
    if len(sys.argv) != 3:
        print("usage: settings_used.py flow/settings.tcl STAGE_SCRIPT")
        return 2
    settings = {}
    for line in open(sys.argv[1]):
        match = SETTING.match(line)
        if match:
            settings[match.group(1)] = match.group(2)
    scripts = read_scripts(sys.argv[2], {sys.argv[1]})
    used = sorted(set(REFERENCE.findall(scripts)) & set(settings))
    for name in used:
        print(f"set {name} {settings[name]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
