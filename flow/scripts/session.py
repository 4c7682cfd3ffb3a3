# ----------------------------------------------------------------------------
# session.py  OpenROAD session for the Python stages
# ----------------------------------------------------------------------------
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)


def tcl(command):
    # evalTclString returns an error's message as if it were a result, so
    # every command runs under catch and a failure ends the stage.
    status = design.evalTclString(f"catch {{{command}}} ::flow_result")
    result = design.evalTclString("set ::flow_result")
    if status not in ("0", "2"):
        sys.exit(f"{command.split()[0]} failed: {result}")
    return result


def setting(name):
    return tcl(f"set ::{name}")


def number(name):
    return float(setting(name))


def load():
    tcl("source flow/scripts/load.tcl")
    return design.getBlock()
