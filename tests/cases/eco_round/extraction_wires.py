#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# extraction_wires.py   Router patches and wiring before and after extraction
# ----------------------------------------------------------------------------

# Run as: EXTRACT_DB=DB.odb openroad -python -no_init -no_splash -exit
#         tests/cases/eco_round/extraction_wires.py
# Counts the patches (RECT) and wiring opcodes of every routed net, runs the
# extraction that the r10 ECO stage ran first, and counts again in the same
# session. Exits non-zero if the counts cannot be taken.

import os
import sys

import odb
from openroad import Design, Tech


def wiring_counts(block):
    nets = patches = opcodes = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        nets += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            opcodes += 1
            if opcode == odb.dbWireDecoder.RECT:
                patches += 1
            opcode = decoder.next()
    return nets, patches, opcodes


database = os.environ.get("EXTRACT_DB", "")
if not os.path.exists(database):
    sys.exit("EXTRACT_DB must name a routed database")
rules = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "rcx_patterns.rules")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

before = wiring_counts(block)
print(f"before extraction  nets {before[0]:8d}  patches {before[1]:8d}  opcodes {before[2]:10d}", flush=True)
design.evalTclString(f"extract_parasitics -ext_model_file {rules}")
after = wiring_counts(block)
print(f"after extraction   nets {after[0]:8d}  patches {after[1]:8d}  opcodes {after[2]:10d}", flush=True)
if before[0] == 0:
    sys.exit("no routed nets")
