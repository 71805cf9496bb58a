# Shift constraints with scan_enable held

# Read the shift constraints
source [file join [file dirname [file normalize [info script]]] .. .. flow constraints shift.sdc]

# Hold scan_enable high
# This leaves every SCE pin without a timed path, so the scan enable check must fail on it.
set_case_analysis 1 [get_ports scan_enable]
