# Written by flow/semeru_jtg/power_sources.tcl from the final layout (make power-sources)
# IR feed points: one point 1 um inside the die at each end of each met5 strap,
# where the chip grid continues the straps at the east and west edges

[power]
mode = "func"
sources.VPWR = [
    ["met5", 1.000, 925.440],
    ["met5", 5038.300, 925.440],
    ["met5", 1.000, 825.440],
    ["met5", 5038.300, 825.440],
    ["met5", 1.000, 725.440],
    ["met5", 5038.300, 725.440],
    ["met5", 1.000, 625.440],
    ["met5", 5038.300, 625.440],
    ["met5", 1.000, 525.440],
    ["met5", 5038.300, 525.440],
    ["met5", 1.000, 425.440],
    ["met5", 5038.300, 425.440],
    ["met5", 1.000, 325.440],
    ["met5", 5038.300, 325.440],
    ["met5", 1.000, 225.440],
    ["met5", 5038.300, 225.440],
    ["met5", 1.000, 125.440],
    ["met5", 5038.300, 125.440],
    ["met5", 1.000, 25.440],
    ["met5", 5038.300, 25.440],
]
sources.VGND = [
    ["met5", 1.000, 975.440],
    ["met5", 5038.300, 975.440],
    ["met5", 1.000, 875.440],
    ["met5", 5038.300, 875.440],
    ["met5", 1.000, 775.440],
    ["met5", 5038.300, 775.440],
    ["met5", 1.000, 675.440],
    ["met5", 5038.300, 675.440],
    ["met5", 1.000, 575.440],
    ["met5", 5038.300, 575.440],
    ["met5", 1.000, 475.440],
    ["met5", 5038.300, 475.440],
    ["met5", 1.000, 375.440],
    ["met5", 5038.300, 375.440],
    ["met5", 1.000, 275.440],
    ["met5", 5038.300, 275.440],
    ["met5", 1.000, 175.440],
    ["met5", 5038.300, 175.440],
    ["met5", 1.000, 75.440],
    ["met5", 5038.300, 75.440],
]
