# Written by flow/semeru_jtg/power_sources.tcl from the final layout (make power-sources)
# IR feed points: one point 1 um inside the die at each end of each met5 strap,
# where the chip grid continues the straps at the east and west edges

[power]
mode = "func"
sources.VPWR = [
    ["met5", 1.000, 1425.440],
    ["met5", 2960.940, 1425.440],
    ["met5", 1.000, 1325.440],
    ["met5", 2960.940, 1325.440],
    ["met5", 1.000, 1225.440],
    ["met5", 2960.940, 1225.440],
    ["met5", 1.000, 1125.440],
    ["met5", 2960.940, 1125.440],
    ["met5", 1.000, 1025.440],
    ["met5", 2960.940, 1025.440],
    ["met5", 1.000, 925.440],
    ["met5", 2960.940, 925.440],
    ["met5", 1.000, 825.440],
    ["met5", 2960.940, 825.440],
    ["met5", 1.000, 725.440],
    ["met5", 2960.940, 725.440],
    ["met5", 1.000, 625.440],
    ["met5", 2960.940, 625.440],
    ["met5", 1.000, 525.440],
    ["met5", 2960.940, 525.440],
    ["met5", 1.000, 425.440],
    ["met5", 2960.940, 425.440],
    ["met5", 1.000, 325.440],
    ["met5", 2960.940, 325.440],
    ["met5", 1.000, 225.440],
    ["met5", 2960.940, 225.440],
    ["met5", 1.000, 125.440],
    ["met5", 2960.940, 125.440],
    ["met5", 1.000, 25.440],
    ["met5", 2960.940, 25.440],
]
sources.VGND = [
    ["met5", 1.000, 1475.440],
    ["met5", 2960.940, 1475.440],
    ["met5", 1.000, 1375.440],
    ["met5", 2960.940, 1375.440],
    ["met5", 1.000, 1275.440],
    ["met5", 2960.940, 1275.440],
    ["met5", 1.000, 1175.440],
    ["met5", 2960.940, 1175.440],
    ["met5", 1.000, 1075.440],
    ["met5", 2960.940, 1075.440],
    ["met5", 1.000, 975.440],
    ["met5", 2960.940, 975.440],
    ["met5", 1.000, 875.440],
    ["met5", 2960.940, 875.440],
    ["met5", 1.000, 775.440],
    ["met5", 2960.940, 775.440],
    ["met5", 1.000, 675.440],
    ["met5", 2960.940, 675.440],
    ["met5", 1.000, 575.440],
    ["met5", 2960.940, 575.440],
    ["met5", 1.000, 475.440],
    ["met5", 2960.940, 475.440],
    ["met5", 1.000, 375.440],
    ["met5", 2960.940, 375.440],
    ["met5", 1.000, 275.440],
    ["met5", 2960.940, 275.440],
    ["met5", 1.000, 175.440],
    ["met5", 2960.940, 175.440],
    ["met5", 1.000, 75.440],
    ["met5", 2960.940, 75.440],
]
