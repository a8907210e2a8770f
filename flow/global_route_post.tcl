# The SRAM's LEF has antenna gate areas only in the kit copy, so nets into the
# macros are repaired here with the rest.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
