#!/usr/bin/env python3
# ============================================================================
# eco_chains.py  Scan chain file of an ECO from its chain links
# ============================================================================

import argparse
import sys
import tomllib
from pathlib import Path

HEADER = "# chain position instance clock inverts"


def fail(message):
    sys.exit(f"eco_chains: {message}")


def clean(name):
    return name.replace("\\", "")


parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, type=Path, help="chain file of the start layout")
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--fault", choices=["order", "unlinked"])
parser.add_argument("description", type=Path)
arguments = parser.parse_args()

with arguments.description.open("rb") as handle:
    links = tomllib.load(handle).get("chain", [])
if not arguments.chains.is_file():
    fail(f"{arguments.chains} is missing")

# ----------------------------------------------------------------------------
# Start chains
# ----------------------------------------------------------------------------

chains = {}
for number, line in enumerate(arguments.chains.read_text().splitlines(), 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit():
        fail(f"{arguments.chains}:{number}: not 'chain position instance clock inverts'")
    chains.setdefault(int(words[0]), []).append((int(words[1]), words[2], words[3], words[4]))
for entries in chains.values():
    entries.sort()

# ----------------------------------------------------------------------------
# Spares linked in
# ----------------------------------------------------------------------------

# The spare goes in ahead of the register it now feeds; the order fault puts
# it one place late and the unlinked fault leaves it out.
if arguments.fault == "unlinked":
    links = []
for link in links:
    spare, following = link["spare"], clean(link["next"])
    found = [(chain, index) for chain, entries in chains.items()
             for index, entry in enumerate(entries) if clean(entry[1]) == following]
    if len(found) != 1:
        fail(f"{following} is on {len(found)} chains of {arguments.chains}, not one")
    if any(clean(entry[1]) == spare for entries in chains.values() for entry in entries):
        fail(f"{spare} is on a chain of {arguments.chains} already")
    chain, index = found[0]
    place = index + 1 if arguments.fault == "order" else index
    clock = chains[chain][index][2]
    chains[chain].insert(place, (None, spare, clock, "1"))
    print(f"eco_chains: {spare} on chain {chain} at position {place}, ahead of "
          f"{clean(chains[chain][place + 1][1]) if place + 1 < len(chains[chain]) else 'scan_out'}")

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

lines = [HEADER, f"# Written by flow/scripts/eco_chains.py from {arguments.chains} and {arguments.description}"
         + (f", fault {arguments.fault}" if arguments.fault else "")]
for chain in sorted(chains):
    first = chains[chain][0][0] or 0
    for offset, (_, instance, clock, inverts) in enumerate(chains[chain]):
        lines.append(f"{chain} {first + offset} {instance} {clock} {inverts}")
arguments.out.parent.mkdir(parents=True, exist_ok=True)
arguments.out.write_text("\n".join(lines) + "\n")
print(f"eco_chains: {len(links)} spares linked -> {arguments.out}")
