# SHIFT MODE OF THE 1.2 GHZ GRADE
# Scan shift keeps release 1.0's 5 ns clock and its 40% port budgets each
# way, as the specification's section "1.2 GHz speed grade" states, so the
# grade's shift mode is release 1.0's.
source [file join [file dirname [info script]] ssba_shift.sdc]
