# Functional mode

# Scan shift is off in functional operation. Holding scan_en low leaves the
# SE pins of the scan flops, clock gates and chip-enable gates out of func timing.
set_case_analysis 0 [get_ports scan_en]
