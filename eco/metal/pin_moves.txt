# Registers whose logic the fix may change by moving pins
# B1 and B2 error counters, data and clock-gate enables
u_overlay.g_count[6].
u_overlay.g_count[5].
