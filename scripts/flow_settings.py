# ------------------------------------------------------------------------------
# flow_settings.py : reader for the flow's Tcl settings files
# ------------------------------------------------------------------------------

import fnmatch
import os
import re

SET_LINE = re.compile(r"^set\s+(\w+)\s+(\{[^{}]*\}|\S+)\s*$")


def read_settings(*paths):
    """Return the values of plain 'set NAME VALUE' lines, a list for a braced value."""
    values = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                match = SET_LINE.match(text)
                if not match:
                    raise ValueError(f"{path}:{number}: not a plain set line: {text}")
                name, value = match.groups()
                if value.startswith("{"):
                    values[name] = value[1:-1].split()
                else:
                    values[name] = value
    return values


def stage_settings(settings_dir, stages=("design", "floorplan", "pdn", "place")):
    return read_settings(*(os.path.join(settings_dir, f"{stage}.tcl") for stage in stages))


def bus_order(name):
    """Sort key that keeps bus bits in numeric order."""
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def group_ports(names, patterns):
    """Assign each port to the first pattern that matches it, in pattern order."""
    groups = [[] for _ in patterns]
    unmatched = []
    for name in names:
        for index, pattern in enumerate(patterns):
            if fnmatch.fnmatchcase(name, pattern):
                groups[index].append(name)
                break
        else:
            unmatched.append(name)
    return [sorted(group, key=bus_order) for group in groups], unmatched
