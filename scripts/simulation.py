# ============================================================================
# simulation.py : tool runs shared by the simulation checks
# ============================================================================

import os
import shutil
import subprocess


class CheckError(Exception):
    pass


def need_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"{name} is not on PATH")


def need_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")


# Output goes to a log in the work folder. A time-out, a non-zero exit or an
# error line is a failure of the run.
def run(command, log, timeout):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    if done.returncode != 0:
        raise CheckError(f"{command[0]} exited with {done.returncode}, see {log}")
    for line in text.splitlines()[1:]:
        if "error" in line.lower() or "syntax" in line.lower():
            raise CheckError(f"{command[0]}: {line.strip()}")
    return text
