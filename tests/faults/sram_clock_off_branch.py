import re
import sys
from layout import final_folder

FINAL, NAME = final_folder()
LAYOUT = FINAL / f"{NAME}.def"
TERM = r"( g_bank\[3\].u_bank_port.u_sram.u_macro clk0 )"
TRUNK = "clock_net_trunk_1"

text = LAYOUT.read_text()
nets_start = text.index("\nNETS ")
head, nets = text[:nets_start], text[nets_start:]

# PIN OFF ITS BRANCH
# The macro's clk0 leaves its branch net and joins the first trunk net, as a
# pin hung on the wrong level of the tree would.
if TERM not in nets:
    sys.exit(f"sram_clock_off_branch: {TERM} is on no net")
nets = nets.replace(" " + TERM, "", 1)
trunk = re.search(rf"^    - {TRUNK} ", nets, re.M)
if trunk is None:
    sys.exit(f"sram_clock_off_branch: no net {TRUNK}")
line_end = nets.index("\n", trunk.start())
nets = nets[:line_end] + " " + TERM + nets[line_end:]
LAYOUT.write_text(head + nets)
print(f"sram_clock_off_branch: bank 3 clk0 moved onto {TRUNK}")
