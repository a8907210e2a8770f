import re
import sys
from layout import final_folder

FINAL, NAME = final_folder()
NETLIST = FINAL / f"{NAME}.v"
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
WITHDRAWN = "sky130_sram_2kbyte_1rw1r_32x512_8"
BANK = 5

text = NETLIST.read_text()
instance = re.compile(rf"^(\s*){MACRO}(\s+\\g_bank\[{BANK}\]\.u_bank_port\.u_sram\.u_macro\s)", re.M)
text, count = instance.subn(rf"\g<1>{WITHDRAWN}\g<2>", text, count=1)
if count != 1:
    sys.exit(f"withdrawn_macro: no {MACRO} for bank {BANK} in {NETLIST}")
NETLIST.write_text(text)
print(f"withdrawn_macro: bank {BANK} instantiates {WITHDRAWN}")
