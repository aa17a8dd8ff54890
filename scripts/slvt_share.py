# ----------------------------------------------------------------------------
# slvt_share.py    Share of SLVT standard cells against the limit
# ----------------------------------------------------------------------------

import os
import re
import sys

import odb

SLVT_LIMIT = 35.0

# Fill, decap and tap cells carry no logic and are left out. Tie cells drive
# nets and are counted.
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ============================================================================
# Inputs
# ============================================================================

if len(sys.argv) != 2:
    fail("usage: slvt_share.py DESIGN.odb")
path = sys.argv[1]
if not os.path.isfile(path):
    fail(f"cannot read {path}")
database = odb.read_db(odb.dbDatabase.create(), path)
if not database or not database.getChip() or not database.getChip().getBlock():
    fail(f"{path} holds no block")
block = database.getChip().getBlock()

# ============================================================================
# Count
# ============================================================================

counts = {name: 0 for name in FLAVOR_NAMES.values()}
left_out = 0
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += 1
        continue
    if master.getType() in PHYSICAL_TYPES:
        left_out += 1
        continue
    match = FLAVOR.search(master.getName())
    if not match:
        fail(f"{inst.getName()} uses {master.getName()}, a cell of no known threshold flavor")
    counts[FLAVOR_NAMES[match.group(1)]] += 1

total = sum(counts.values())
if total == 0:
    fail(f"{path} holds no standard cell")
share = 100.0 * counts["SLVT"] / total

# ============================================================================
# Report
# ============================================================================

print(f"{os.path.basename(path)}: functional standard cells. Fill, decap and tap cells "
      f"({left_out:,}) and macros ({macros}) are left out, tie cells are counted.")
print()
print(f"{'flavor':<8} {'cells':>8} {'share':>8}")
for name, count in counts.items():
    print(f"{name:<8} {count:>8,d} {100.0 * count / total:>7.2f}%")
print(f"{'total':<8} {total:>8,d}")
print()

verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
print(f"SLVT share {share:.2f}%, limit {SLVT_LIMIT:.0f}%")
print(f"slvt share {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
