import re
import sys
from layout import final_folder

FINAL, NAME = final_folder()
PARASITICS = FINAL / f"{NAME}_ss_100C_1v60.spef"
MACRO = r"g_bank\[3\]\.u_bank_port\.u_sram\.u_macro"
PIN = "clk0"
OHMS = 100000.0                  # a near-open via, over 0.5 ns late at the slow corner

lines = PARASITICS.read_text().split("\n")

# PIN NODE
index = next((line.split()[0] for line in lines if line.endswith(" " + MACRO) and line.startswith("*")), None)
if index is None:
    sys.exit(f"slow_sram_clock: {MACRO} is not in the name map")
node = f"{index}:{PIN}"

# RESISTORS TO THE PIN
changed = 0
in_net = False
section = None
for number, line in enumerate(lines):
    words = line.split()
    if line.startswith("*D_NET"):
        in_net = False
        section = None
    elif line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
        section = line.strip()
    elif section == "*CONN" and words[:2] == ["*I", node]:
        in_net = True
    elif in_net and section == "*RES" and len(words) == 4 and node in words[1:3]:
        lines[number] = f"{words[0]} {words[1]} {words[2]} {OHMS:g}"
        changed += 1
if not changed:
    sys.exit(f"slow_sram_clock: no resistor reaches {node}")
PARASITICS.write_text("\n".join(lines))
print(f"slow_sram_clock: {changed} resistors into {MACRO}/{PIN} set to {OHMS:g} ohm")
