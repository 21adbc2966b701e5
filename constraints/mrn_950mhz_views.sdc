# 950 MHZ GRADE: the timing views of the grade read its functional SDC; otherwise as
# constraints/mrn_views.sdc.
# TIMING VIEWS
# The functional constraints without the port drivers. The chip drives the block's pins
# with its own cells and times them itself, so the driver that the block's budgets assume
# must not go into the arcs of a view. Every other line is read as the functional SDC has it.
set view_sdc [open constraints/mrn_950mhz_func.sdc]
set view_lines [split [read $view_sdc] \n]
close $view_sdc
eval [join [lsearch -all -inline -not -regexp $view_lines {^\s*set_driving_cell\s}] \n]
