import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))
from scan_chains import read, trace
from layout import final_folder

FINAL, NAME = final_folder()
NETLIST = FINAL / f"{NAME}.v"
CHAIN = 2

text, cells, loads = read(NETLIST)
flops, _ = trace(CHAIN, cells, loads)
victim = flops[len(flops) // 3]
start, end = cells[victim][2]

# The link through SCD is left alone, so the chain still traces and only the
# shift itself can show the fault.
body, count = re.subn(r"\.SCE\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SCE(1'b0)", text[start:end], count=1)
if count != 1:
    sys.exit(f"scan_enable_tied: {victim} has no SCE connection")
NETLIST.write_text(text[:start] + body + text[end:])
print(f"scan_enable_tied: chain {CHAIN}, SCE of {victim} tied low")
