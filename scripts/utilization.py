# ----------------------------------------------------------------------------
# utilization.py    Core utilization and die outline against targets
# ----------------------------------------------------------------------------

import os
import sys

import odb

TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
TARGET_ASPECT = 4.5
ASPECT_TOLERANCE = 0.005

# Fill and decap cells are both CORE SPACER in the kit's LEF
EXCLUDED_TYPES = {"CORE_SPACER"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL cannot read {path}")
        sys.exit(1)
    database = odb.read_db(odb.dbDatabase.create(), path)
    block = database.getChip().getBlock() if database and database.getChip() else None
    if block is None:
        print(f"FAIL {path} holds no block")
        sys.exit(1)
    return block


def area_by_kind(block):
    unit = block.getDbUnitsPerMicron()
    kinds = {"cells": [0, 0.0], "taps": [0, 0.0], "macros": [0, 0.0], "fill": [0, 0.0]}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            key = "macros"
        elif kind == "CORE_WELLTAP":
            key = "taps"
        elif kind in EXCLUDED_TYPES:
            key = "fill"
        else:
            key = "cells"
        kinds[key][0] += 1
        kinds[key][1] += master.getWidth() * master.getHeight() / unit ** 2
    return kinds


def core_area(block, path):
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        print(f"FAIL {path} has no core area")
        sys.exit(1)
    return core.dx() * core.dy() / unit ** 2


# ============================================================================
# Inputs
# ============================================================================

if len(sys.argv) != 3:
    print("FAIL usage: utilization.py FLOORPLAN.odb FINAL.odb")
    sys.exit(1)

stages = [("floorplan", sys.argv[1]), ("final", sys.argv[2])]
blocks = {stage: load(path) for stage, path in stages}
counted = {stage: area_by_kind(block) for stage, block in blocks.items()}
cores = {stage: core_area(blocks[stage], path) for stage, path in stages}

# ============================================================================
# Utilization
# ============================================================================

print("Utilization is cells, taps and macros over the core area. Fill and decap cells are left out.")
print(", ".join(f"{stage} {os.path.basename(path)}" for stage, path in stages))
print()
print(f"{'':<12}" + "".join(f"{stage:>22}" for stage, _ in stages))
print(f"{'kind':<12}" + f"{'count':>9} {'area um2':>12}" * len(stages))
for kind in ("cells", "taps", "macros", "fill"):
    print(f"{kind:<12}" + "".join(f"{counted[stage][kind][0]:>9,d} {counted[stage][kind][1]:>12,.1f}"
                                  for stage, _ in stages))
print(f"{'core':<12}" + "".join(f"{'':>9} {cores[stage]:>12,.1f}" for stage, _ in stages))

figures = {}
for stage, _ in stages:
    used = sum(counted[stage][kind][1] for kind in ("cells", "taps", "macros"))
    figures[stage] = 100.0 * used / cores[stage]
print(f"{'utilization':<12}" + "".join(f"{'':>9} {figures[stage]:>11.2f}%" for stage, _ in stages))
print()

low = TARGET_UTILIZATION - UTILIZATION_TOLERANCE
high = TARGET_UTILIZATION + UTILIZATION_TOLERANCE
print(f"floorplan utilization {figures['floorplan']:.2f}%, target {TARGET_UTILIZATION:.0f}% "
      f"+- {UTILIZATION_TOLERANCE:.1f}")
print(f"final utilization {figures['final']:.2f}%, for information")
if not low <= figures["floorplan"] <= high:
    fail(f"floorplan utilization {figures['floorplan']:.2f}% outside {low:.1f}..{high:.1f}%")
if counted["floorplan"]["macros"][0] == 0:
    fail("no macro in the floorplan")
print()

# ============================================================================
# Outline
# ============================================================================

print(f"{'outline':<12} {'width um':>10} {'height um':>10} {'area um2':>12} {'aspect':>8}")
outlines = {}
for stage, _ in stages:
    block = blocks[stage]
    unit = block.getDbUnitsPerMicron()
    for name, rect in (("die", block.getDieArea()), ("core", block.getCoreArea())):
        width = rect.dx() / unit
        height = rect.dy() / unit
        outlines[stage, name] = (width, height)
        print(f"{stage + ' ' + name:<12} {width:>10.3f} {height:>10.3f} {width * height:>12,.1f} "
              f"{width / height:>8.3f}")
print()

width, height = outlines["floorplan", "die"]
aspect = width / height
print(f"die aspect {aspect:.3f}:1, target {TARGET_ASPECT}:1 +- {100 * ASPECT_TOLERANCE:.1f}%, "
      "long edges north and south")
if abs(aspect / TARGET_ASPECT - 1.0) > ASPECT_TOLERANCE:
    fail(f"die aspect {aspect:.3f} is not {TARGET_ASPECT}")
if width < height:
    fail("the long edges are not north and south")
for name in ("die", "core"):
    if outlines["floorplan", name] != outlines["final", name]:
        fail(f"{name} outline changed after the floorplan")

print()
print(f"utilization {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
