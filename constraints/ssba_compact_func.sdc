# TEST MODE
# Functional mode of the derivative holds scan enable low. Capture after a shift is timed here too.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ssba_compact.sdc]
