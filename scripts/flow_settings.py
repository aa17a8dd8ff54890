# ----------------------------------------------------------------------------
# flow_settings.py    Flow settings as the flow itself resolves them
# ----------------------------------------------------------------------------

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# The flow's own make prints each setting for the project's configuration; an
# unset or empty one fails.
def resolve(names):
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    command = ["make", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
               f"DESIGN_CONFIG={ROOT}/flow/config.mk"] + [f"print-{name}" for name in names]
    printed = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    settings = {}
    for line in printed.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names and value.strip():
            settings[name] = value.strip()
    missing = [name for name in names if name not in settings]
    if printed.returncode or missing:
        fail(f"flow settings {' '.join(missing)} not resolved: {printed.stderr.strip()[-300:]}")
    return settings
