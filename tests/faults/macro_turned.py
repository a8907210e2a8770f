import re
import sys
from layout import final_folder

FINAL, NAME = final_folder()
LAYOUT = FINAL / f"{NAME}.def"
BANK = 2

text = LAYOUT.read_text()
component = re.compile(rf"^(\s*- g_bank\\\[{BANK}\\\]\.u_bank_port\.u_sram\.u_macro \S+ \+ (?:FIXED|PLACED) \(\s*-?\d+\s+-?\d+\s*\)\s*)N(\s*;)", re.M)
text, count = component.subn(r"\1FN\2", text, count=1)
if count != 1:
    sys.exit(f"macro_turned: bank {BANK} is not placed N in {LAYOUT}")
LAYOUT.write_text(text)
print(f"macro_turned: bank {BANK} mirrored to FN")
