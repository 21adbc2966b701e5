# ROUTABILITY
# A trial global route of a copy of the placed design, which changes nothing, gives the
# overflow estimate of the placed stage.
set report $::build/place/routability.txt
tee -variable routability [list check_routability -report_file $report]
set summary [open $::build/place/summary.txt a]
if {[regexp {GRT-\d+\] ([^\n]*)} $routability -> verdict]} {
    puts $summary "routability $verdict"
} else {
    puts $summary "routability not reported"
}
close $summary
