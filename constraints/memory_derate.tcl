# ---------------------------------------------------------------------
# memory_derate.tcl
# Memory derates, written by scripts/memory_derate.py
# ---------------------------------------------------------------------

# Median delay ratio of the kit's SRAM-threshold cells over 63847
# table points: 1.517 at SS (0.63 V, 100 C) and 0.701 at FF
# (0.77 V, 0 C) against TT (0.70 V, 25 C), times the
# flat derates of 1.05 late and 0.95 early.
set memory_derate_late  1.60
set memory_derate_early 0.66
