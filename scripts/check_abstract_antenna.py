# Antenna areas of the block abstract as OpenROAD reads them, run by openroad -python from mk/views.mk
#
# The top's router and antenna check see the block's side of an edge net only
# through these figures, so a pin without one lets a long top net pass unseen.

import os
import sys

import odb
from openroad import Design, Tech

design_name = "sinopia_dbc"
lef = os.environ["VIEWS_LEF"]
if not os.path.isfile(lef):
    print(f"FAIL {lef}: no such file")
    print("abstract antenna: 1 failures")
    sys.exit(1)

tech = Tech()
session = Design(tech)
session.evalTclString("source flow/settings/common.tcl")
odb.read_lef(tech.getDB(), session.evalTclString("set ::env(TECH_LEF)"))

failures = 0


def fail(message):
    global failures
    print(f"FAIL {lef}: {message}")
    failures += 1


library = odb.read_lef(tech.getDB(), lef)
master = library.findMaster(design_name) if library else None
if master is None:
    print(f"FAIL {lef}: no macro {design_name}")
    print("abstract antenna: 1 failures")
    sys.exit(1)

# Signal pins by direction
counts = {"INPUT": 0, "OUTPUT": 0}
for term in master.getMTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    direction = term.getIoType()
    if direction == "INPUT":
        model = term.getDefaultAntennaModel() if term.hasDefaultAntennaModel() else None
        areas = model.getGateArea() if model else []
        if sum(area for area, layer in areas) <= 0:
            fail(f"{name} has no antenna gate area")
            continue
    elif direction == "OUTPUT":
        if sum(area for area, layer in term.getDiffArea()) <= 0:
            fail(f"{name} has no antenna diffusion area")
            continue
    else:
        fail(f"{name} is {direction}, which the antenna figures of this abstract do not cover")
        continue
    counts[direction] += 1

if counts["INPUT"] + counts["OUTPUT"] == 0 and failures == 0:
    fail("no signal pin")
if failures:
    print(f"abstract antenna: {failures} failures")
    sys.exit(1)
print(f"abstract antenna: gate area on {counts['INPUT']} inputs, diffusion area on {counts['OUTPUT']} outputs")
