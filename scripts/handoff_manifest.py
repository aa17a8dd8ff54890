#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py    Manifest and notes of the hand-off folder
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

DESIGN = "csched"
MODES = ("full", "reduced", "shift")
CORNERS = ("slow", "fast")
MANIFEST = "MANIFEST.json"
README = "README.rst"
EMPTY_MACRO = "fakeregfile_64x64"

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

EXPECTED = ([f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v"]
            + [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
            + [f"{DESIGN}_{mode}_{corner}.{kind}" for kind in ("sdc", "lib") for mode in MODES for corner in CORNERS]
            + [f"{DESIGN}_{mode}_{corner}_min.lib" for mode in MODES for corner in CORNERS])


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "-C", ROOT, "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        fail(f"no commit: {head.stderr.strip()}")
    changed = subprocess.run(["git", "-C", ROOT, "diff-index", "--quiet", "HEAD", "--"]).returncode != 0
    return head.stdout.strip(), changed


# Cells of the GDS with neither shapes nor instances
def empty_cells(path):
    try:
        import klayout.db
    except ImportError:
        fail("the klayout module is needed to read the GDS; run with the flow's Python")
    layout = klayout.db.Layout()
    layout.read(path)
    return sorted(cell.name for cell in layout.each_cell() if cell.is_empty())


def write(arguments):
    folder = os.path.abspath(arguments.folder)
    missing = [name for name in EXPECTED if not os.path.isfile(os.path.join(folder, name))
               or os.path.getsize(os.path.join(folder, name)) == 0]
    if missing:
        fail(f"{folder} lacks {' '.join(missing)}")
    # The SDC headers name the run and commit that wrote the views, and all
    # of them must name the same
    stated = set()
    for mode in MODES:
        for corner in CORNERS:
            name = f"{DESIGN}_{mode}_{corner}.sdc"
            with open(os.path.join(folder, name)) as handle:
                header = handle.read(2000)
            found = re.search(r"for run (\S+) at commit (\w+)( with local changes)?", header)
            if not found:
                fail(f"{name} names no run and commit")
            stated.add((found.group(1), found.group(2), bool(found.group(3))))
    if len(stated) != 1:
        fail(f"the SDC files name different runs or commits: {sorted(stated)}")
    run, short, changed = stated.pop()
    if run != arguments.run:
        fail(f"the views are from run {run}, not run {arguments.run}")
    revision, _ = commit()

    names = sorted(name for name in os.listdir(folder)
                   if os.path.isfile(os.path.join(folder, name)) and name not in (MANIFEST, README))
    files = [{"file": name, "bytes": os.path.getsize(os.path.join(folder, name)),
              "sha256": sha256(os.path.join(folder, name))} for name in names]
    digests = {entry["file"]: entry["sha256"] for entry in files}

    empty = empty_cells(os.path.join(folder, f"{DESIGN}.gds"))
    notes = []
    if EMPTY_MACRO not in empty:
        fail(f"{DESIGN}.gds holds {EMPTY_MACRO} with a layout, which the kit does not ship")
    notes.append(f"The macros {' and '.join(empty)} have no layout in the kit and stand in {DESIGN}.gds "
                 "as empty cells.")
    if digests[f"{DESIGN}_slow.spef"] == digests[f"{DESIGN}_fast.spef"]:
        notes.append("The kit has one extraction rule set, so both SPEF files hold the same extraction.")
    notes.append("Each SDC and Liberty file holds one mode at one corner. The port budgets count from the mean "
                 "clock arrival at the registers, resolved into numbers measured at that corner.")
    notes.append("The Liberty views carry the block's own timing derates. Their clock and data pins are timed "
                 "from the transition of the SDC's driving cell, without the cell's delay.")
    notes.append("Each mode and corner has a max model (NAME.lib) and a min model (NAME_min.lib). They differ only "
                 "in the clock-to-output tables, which give the latest arrival in the max model and the earliest "
                 "in the min model. A top reads the min model with read_liberty -min for its hold checks.")

    manifest = {"design": DESIGN, "run": arguments.run, "commit": short, "local_changes": changed,
                "manifest_commit": revision,
                "database": {"file": os.path.abspath(arguments.database), "sha256": sha256(arguments.database)}
                if arguments.database else None,
                "files": files, "notes": notes}
    with open(os.path.join(folder, MANIFEST), "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")

    width = max(len(entry["file"]) for entry in files)
    rows = "\n".join(f"   {entry['file']:<{width}}  {entry['bytes']:>11}  {entry['sha256']}" for entry in files)
    rule = f"   {'=' * width}  {'=' * 11}  {'=' * 64}"
    state = " with local changes" if changed else ""
    readme = [f"Hand-off views of {DESIGN}", "=" * len(f"Hand-off views of {DESIGN}"), "",
              f"These views were written from run {arguments.run} at commit {short}{state}.", "",
              "1 Files", "-------", "", f"The manifest ({MANIFEST}) lists each file with its size and SHA-256.", "",
              rule, f"   {'File':<{width}}  {'Bytes':>11}  SHA-256", rule, rows, rule, "",
              "2 Notes", "-------", ""] + [f"- {note}" for note in notes]
    with open(os.path.join(folder, README), "w") as handle:
        handle.write("\n".join(readme) + "\n")

    print(f"{MANIFEST}: {len(files)} files, run {arguments.run}, commit {short}{state}")
    for note in notes:
        print(f"note: {note}")


def verify(arguments):
    folder = os.path.abspath(arguments.folder)
    path = os.path.join(folder, MANIFEST)
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as handle:
        manifest = json.load(handle)
    problems = []
    for entry in manifest["files"]:
        file = os.path.join(folder, entry["file"])
        if not os.path.isfile(file):
            problems.append(f"{entry['file']} is missing")
        elif os.path.getsize(file) != entry["bytes"] or sha256(file) != entry["sha256"]:
            problems.append(f"{entry['file']} differs from the manifest")
    listed = {entry["file"] for entry in manifest["files"]} | {MANIFEST, README}
    problems += [f"{name} is not in the manifest" for name in sorted(os.listdir(folder)) if name not in listed]
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"manifest check {'FAIL' if problems else 'PASS'}: {len(manifest['files'])} files")
    sys.exit(1 if problems else 0)


parser = argparse.ArgumentParser()
parser.add_argument("folder", help="hand-off folder")
parser.add_argument("--run", help="name of the run that made the views")
parser.add_argument("--database", help="final database the views came from")
parser.add_argument("--verify", action="store_true", help="compare the folder with its manifest")
arguments = parser.parse_args()
if arguments.verify:
    verify(arguments)
elif not arguments.run:
    fail("--run is needed to write the manifest")
else:
    write(arguments)
