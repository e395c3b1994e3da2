# ============================================================================
# clock_trim.tcl : registers outside the skew window taken in, on the routed
#                  layout of the clock balance stage
# ============================================================================
# The rounds are those of flow/clock_balance.tcl, with the settings of its
# trim stage: every move judged on the registers below the net that drives
# the resized cell, a window of 0.14 ns around the middle of the present
# arrivals, and the smallest size that gives half of the best gain.

set CLOCK_PHASE trim
source [file join [file dirname [info script]] clock_balance.tcl]
