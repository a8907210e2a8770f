import shutil
from layout import final_folder

FINAL, NAME = final_folder()
SLOW = FINAL / f"{NAME}_ss_100C_1v60.lib"
TYPICAL = FINAL / f"{NAME}_tt_025C_1v80.lib"

# The typical model stands in for the slow one, as a model written from the
# wrong corner's parasitics and libraries would.
shutil.copyfile(TYPICAL, SLOW)
print(f"model_wrong_corner: {SLOW} replaced by the typical model")
