#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chain file against the netlist's stitching
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
RING_CHAIN = 15
BALANCE = 0.10

# Cells that a chain may pass through between two flops: input, output, inverts
PATH_CELLS = [
    (re.compile(r"^(BUF|HB)\w*x"), "A", "Y", False),
    (re.compile(r"^(INV|CKINV)\w*x"), "A", "Y", True),
    (re.compile(r"^(DLL|DHL)x"), "D", "Q", False),
]
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_GATE = re.compile(r"^AND2x")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+\s|[\w$]+(?:\[\d+\])?)\s*;", re.M)
INVERTS = {"1": True, "0": False}


def clean(name):
    return name.strip().replace("\\", "")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    """Return masters, pins {instance: {pin: net}}, drivers {net: (instance, pin)} and assigns."""
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    alias = {}
    for left, right in ASSIGN.findall(body):
        alias[clean(left)] = clean(right)
    masters, pins, drivers = {}, {}, {}
    outputs = {"Y", "QN", "Q", "GCLK", "H", "L"}
    for master, instance, connections in INSTANCE.findall(body):
        if master in ("assign", "wire", "input", "output", "inout", "module"):
            continue
        instance = clean(instance)
        masters[instance] = master
        pins[instance] = {pin: clean(net) for pin, net in PIN.findall(connections)}
        for pin, net in pins[instance].items():
            if pin in outputs:
                drivers[net] = (instance, pin)
    if not masters:
        sys.exit(f"FAIL {path}: no cell instances found")
    return masters, pins, drivers, alias


def path_cell(master):
    for pattern, input_pin, output_pin, inverts in PATH_CELLS:
        if pattern.match(master):
            return input_pin, output_pin, inverts
    return None


def scan_gate(instance, masters, pins, drivers, alias):
    """An AND gate whose B input comes from scan_en passes A in shift mode."""
    if not SCAN_GATE.match(masters[instance]) or "B" not in pins[instance]:
        return False
    start, inversions = trace_back(pins[instance]["B"], masters, pins, drivers, alias)
    return start == ("port", "scan_en") and inversions % 2 == 0


def trace_back(net, masters, pins, drivers, alias):
    """Follow net back through buffers, inverters and latches; return (start, inversions)."""
    inversions = 0
    while True:
        net = alias.get(net, net)
        if net not in drivers:
            return ("port", net), inversions
        instance, pin = drivers[net]
        through = path_cell(masters[instance])
        if through is None and scan_gate(instance, masters, pins, drivers, alias):
            net = pins[instance]["A"]
            continue
        if through is None or pin != through[1]:
            return ("cell", instance), inversions
        inversions += through[2]
        net = pins[instance][through[0]]


def clock_of(instance, masters, pins, drivers, alias):
    """Name the clock port that reaches a flop, through buffers, inverters and clock gates."""
    net = pins[instance].get("CLK")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        start, _ = trace_back(net, masters, pins, drivers, alias)
        if start[0] == "port":
            return start[1]
        if not CLOCK_GATE.match(masters[start[1]]):
            return None
        net = pins[start[1]].get("CLK")
    return None


def netlist_chains(masters, pins, drivers, alias):
    chains = {}
    failures = []
    for chain in range(CHAINS):
        flops = []
        inversions = 0
        start, count = trace_back(f"scan_out[{chain}]", masters, pins, drivers, alias)
        inversions += count
        seen = set()
        while start[0] == "cell" and SCAN_FLOP.match(masters[start[1]]) and start[1] not in seen:
            flops.append(start[1])
            seen.add(start[1])
            start, count = trace_back(pins[start[1]].get("SI"), masters, pins, drivers, alias)
            inversions += count
        flops.reverse()
        if start != ("port", f"scan_in[{chain}]"):
            where = start[1] if start[0] == "port" else f"{start[1]} ({masters[start[1]]})"
            failures.append(f"chain {chain} starts at {where}, not at scan_in[{chain}], "
                            f"after {len(flops)} flops traced back from scan_out[{chain}]")
        chains[chain] = (flops, inversions)
    return chains, failures


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

def read_chain_file(path):
    """Return {chain: [(position, instance, clock, inverts)]} in position order."""
    entries = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit() or words[4] not in INVERTS:
            sys.exit(f"FAIL {path}:{number}: not 'chain position instance clock inverts': {line.strip()}")
        chain, position = int(words[0]), int(words[1])
        entries.setdefault(chain, []).append((position, clean(words[2]), words[3], INVERTS[words[4]]))
    for chain in entries:
        entries[chain].sort()
    return entries


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain file: chain position instance clock inverts")
    parser.add_argument("--expect", required=True, help="written: chain length parity, for the shift run")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not Path(path).is_file():
            sys.exit(f"FAIL {path} is missing")

    masters, pins, drivers, alias = read_netlist(arguments.netlist)
    listed = read_chain_file(arguments.chains)
    traced, failures = netlist_chains(masters, pins, drivers, alias)

    if sorted(listed) != list(range(CHAINS)):
        failures.append(f"the chain file names chains {sorted(listed)}, not 0 to {CHAINS - 1}")

    # Order, inversions and clock of every chain
    expect_lines = []
    for chain in range(CHAINS):
        entries = listed.get(chain, [])
        positions = [position for position, _, _, _ in entries]
        first = positions[0] if positions else 0
        if positions != list(range(first, first + len(positions))):
            failures.append(f"chain {chain}: the chain file's positions are not consecutive")
        names = [instance for _, instance, _, _ in entries]
        flops, path_inversions = traced[chain]
        if names != flops:
            index = next((i for i, pair in enumerate(zip(names, flops)) if pair[0] != pair[1]),
                         min(len(names), len(flops)))
            failures.append(f"chain {chain}: the file ({len(names)} flops) and the netlist ({len(flops)}) "
                            f"differ from position {first + index} on")
        for _, instance, listed_clock, inverts in entries:
            master = masters.get(instance)
            if master is None:
                failures.append(f"chain {chain}: {instance} is not in the netlist")
            elif inverts != bool(SCAN_FLOP.match(master)):
                failures.append(f"chain {chain}: {instance} ({master}) is listed as "
                                f"{'inverting' if inverts else 'not inverting'}")
            if listed_clock != ("ring_clk" if chain == RING_CHAIN else "clk"):
                failures.append(f"chain {chain}: {instance} is listed on {listed_clock}")
        clocks = {clock_of(flop, masters, pins, drivers, alias) for flop in flops}
        wanted = "ring_clk" if chain == RING_CHAIN else "clk"
        if flops and clocks != {wanted}:
            failures.append(f"chain {chain} is clocked by {' '.join(sorted(map(str, clocks)))}, not {wanted} alone")
        parity = sum(inverts for _, _, _, inverts in entries) % 2
        if (sum(bool(SCAN_FLOP.match(masters[flop])) for flop in flops) + path_inversions) % 2 != parity:
            failures.append(f"chain {chain}: the netlist's inversions differ from the file's")
        expect_lines.append(f"{chain} {len(entries)} {parity}")
        print(f"chain {chain:>2} length {len(entries):>5} parity {parity} netlist length {len(flops):>5}")

    # Full scan and balance
    # A spare flip-flop with a tied clock is idle and on no chain. One that an
    # ECO clocked is a register of the block and must be on its chain.
    spares = {instance for instance, master in masters.items()
              if SCAN_FLOP.match(master) and instance.startswith("spare_")}
    taken = {flop for flop in spares if clock_of(flop, masters, pins, drivers, alias) is not None}
    idle = spares - taken
    chained = {flop for chain in traced for flop in traced[chain][0]}
    for flop in sorted(idle & chained)[:5]:
        failures.append(f"spare flip-flop {flop} has a tied clock but is on a chain")
    for flop in sorted(taken - chained)[:5]:
        failures.append(f"spare flip-flop {flop} is clocked but on no chain")
    flops_total = sum(1 for master in masters.values() if SCAN_FLOP.match(master)) - len(idle)
    in_chains = len(chained - idle)
    print(f"scan flops {flops_total} in chains {in_chains} spare flip-flops {len(spares)} "
          f"taken by an ECO {len(taken)}")
    if in_chains != flops_total:
        failures.append(f"{flops_total - in_chains} scan flops are in no chain")
    core_lengths = [len(traced[chain][0]) for chain in range(CHAINS) if chain != RING_CHAIN]
    if min(core_lengths) < (1 - BALANCE) * max(core_lengths):
        failures.append(f"clk chains range from {min(core_lengths)} to {max(core_lengths)} flops, "
                        f"not balanced within {BALANCE:.0%}")

    Path(arguments.expect).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.expect).write_text("\n".join(expect_lines) + "\n")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL {len(failures) - 40} more")
    if failures:
        sys.exit(1)
    print("PASS scan chains match the netlist")


if __name__ == "__main__":
    main()
