# LAYOUT CONSTRAINTS
# The layout times functional and shift paths in one session, so scan enable stays free here
# and hold repair reaches the scan chains as well. The sign-off modes hold it by case analysis.
source constraints/mrn_func.sdc
unset_case_analysis [get_ports scan_en]
