import sys
from pathlib import Path

DESIGN = "acq_decimator"


def final_folder():
    """The final folder and view name of the layout named on the command line."""
    name = sys.argv[1] if len(sys.argv) > 1 else DESIGN
    return Path("build/flow" + name[len(DESIGN):]) / "final", name
