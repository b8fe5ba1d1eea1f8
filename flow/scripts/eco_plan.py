#!/usr/bin/env python3
# ============================================================================
# eco_plan.py  ECO description to the layout stage's plan
# ============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

SPARE = re.compile(r"^(spare_\d{3})_(ff|inv_[01]|nand_[01]|nor_[01]|ao22|aoi22|oai22|xor|buf|tie_[01])$")
OUTPUTS = {"Y", "QN", "L", "H"}
KEYS = {"nets", "cut", "spare", "connect", "chain"}


def fail(message):
    sys.exit(f"eco_plan: {message}")


def split_pin(reference):
    instance, _, pin = reference.rpartition("/")
    if not instance or not pin:
        fail(f"'{reference}' is not INSTANCE/PIN")
    return instance, pin


def tcl(word):
    if any(character in word for character in "{}\\\n"):
        fail(f"'{word}' holds a brace, backslash or line break")
    return "{" + word + "}"


# ----------------------------------------------------------------------------
# Arguments and description
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--fault", choices=["function", "resize", "unlinked"])
parser.add_argument("description", type=Path)
arguments = parser.parse_args()

with arguments.description.open("rb") as handle:
    description = tomllib.load(handle)

unknown = set(description) - KEYS
if unknown:
    fail(f"unknown keys {sorted(unknown)} in {arguments.description}")

nets = description.get("nets", [])
cuts = description.get("cut", [])
spares = description.get("spare", [])
connects = dict(description.get("connect", {}))
chains = description.get("chain", [])
if not connects and not cuts:
    fail(f"{arguments.description} changes nothing")
if len(set(nets)) != len(nets):
    fail("a new net is named twice")

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

spare_names = []
for spare in spares:
    if set(spare) - {"name", "takes"} or "name" not in spare:
        fail(f"a spare entry needs name and takes only: {spare}")
    match = SPARE.match(spare["name"])
    if not match or match.group(2).startswith("tie"):
        fail(f"{spare['name']} is not a spare gate or flip-flop")
    spare_names.append(spare["name"])

for pin, net in connects.items():
    instance, _ = split_pin(pin)
    if instance not in spare_names:
        fail(f"{pin}: only listed spares take connections; existing sinks move by a cut")
    if not net.startswith("@") and net not in nets and not re.match(r"^spare_\d{3}_lo_[01]$", net):
        fail(f"{pin}: net {net} is neither new, a tie net nor @INSTANCE/PIN")
    if net.startswith("@"):
        split_pin(net[1:])

for cut in cuts:
    if set(cut) - {"loads_of", "pins", "except", "to"}:
        fail(f"unknown keys in cut {cut}")
    if ("loads_of" in cut) == ("pins" in cut):
        fail(f"a cut names either loads_of or pins: {cut}")
    if "to" in cut and cut["to"] not in nets:
        fail(f"cut target {cut['to']} is not a new net")

used = {split_pin(pin)[0] for pin in connects}
for name in spare_names:
    if name not in used:
        fail(f"{name} is listed but takes no connection")

# A spare flip-flop joins its scan chain before the register named next: the
# stage moves that register's scan input to the spare's QN and gives the
# spare the old scan source and the scan enable.
linked = []
for chain in chains:
    if set(chain) != {"spare", "next"}:
        fail(f"a chain entry needs spare and next only: {chain}")
    spare, following = chain["spare"], chain["next"]
    if spare not in spare_names or not spare.endswith("_ff"):
        fail(f"chain: {spare} is not a spare flip-flop of the description")
    if spare in linked:
        fail(f"chain: {spare} is linked twice")
    if f"{spare}/QN" not in connects:
        fail(f"chain: {spare}/QN joins no net, so it cannot drive {following}/SI")
    for pin in ("SI", "SE"):
        if f"{spare}/{pin}" in connects:
            fail(f"chain: {spare}/{pin} is set by the chain link, not by [connect]")
    if "/" in following or following.startswith("spare_"):
        fail(f"chain: next names a register of the block, not {following}")
    linked.append(spare)

for name in spare_names:
    if name.endswith("_ff") and name not in linked and arguments.fault != "unlinked":
        fail(f"{name} is a register bit that joins no scan chain: give it a [[chain]] entry")

# ----------------------------------------------------------------------------
# Faults for the checks' own test
# ----------------------------------------------------------------------------

trial_edits = []
if arguments.fault == "function":
    # The first input of a spare gate that a new net feeds is tied low instead.
    for pin, net in connects.items():
        instance, name = split_pin(pin)
        if name not in OUTPUTS and net in nets and not instance.endswith("_ff"):
            cluster = SPARE.match(instance).group(1)
            connects[pin] = f"{cluster}_lo_0"
            print(f"eco_plan: fault function, {pin} tied to {cluster}_lo_0 in place of {net}")
            break
    else:
        fail("no spare gate input on a new net to tie low")
elif arguments.fault == "resize":
    # The first spare gate takes the smallest other drive of its family that
    # fits its footprint.
    gate = next((name for name in spare_names if not name.endswith("_ff")), None)
    if gate is None:
        fail("no spare gate to resize")
    trial_edits.append(f"[list eco_resize_smaller {tcl(gate)}]")
    print(f"eco_plan: fault resize, {gate} to a smaller drive")
elif arguments.fault == "unlinked":
    # The spare flip-flops stay off their chains, with SI and SE tied.
    if not chains:
        fail("no chain link to leave out")
    print(f"eco_plan: fault unlinked, {len(chains)} chain links left out")
    chains = []

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

lines = [f"# Written by flow/scripts/eco_plan.py from {arguments.description}",
         f"# fault: {arguments.fault or 'none'}", ""]
for net in nets:
    lines.append(f"lappend eco_nets {tcl(net)}")
for spare in spares:
    lines.append(f"lappend eco_spares [list {tcl(spare['name'])} {tcl(spare.get('takes', ''))}]")
for cut in cuts:
    source = f"loads {tcl(cut['loads_of'])}" if "loads_of" in cut else \
             "pins {" + " ".join(tcl(pin) for pin in cut["pins"]) + "}"
    keep = " ".join(tcl(pin) for pin in cut.get("except", []))
    lines.append(f"lappend eco_cuts [list {source} {{{keep}}} {tcl(cut.get('to', ''))}]")
for pin, net in connects.items():
    lines.append(f"lappend eco_connects [list {tcl(pin)} {tcl(net)}]")
for chain in chains:
    lines.append(f"lappend eco_chain_links [list {tcl(chain['spare'])} {tcl(chain['next'])}]")
for edit in trial_edits:
    lines.append(f"lappend eco_trial_edits {edit}")

arguments.out.parent.mkdir(parents=True, exist_ok=True)
arguments.out.write_text("\n".join(lines) + "\n")
print(f"eco_plan: {len(nets)} nets, {len(cuts)} cuts, {len(spares)} spares, "
      f"{len(connects)} connections, {len(chains)} chain links -> {arguments.out}")
