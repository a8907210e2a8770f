[[goal]]
figure = "die_area_um2"
max = 3080000
