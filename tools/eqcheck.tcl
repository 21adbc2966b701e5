lassign $argv netlist stages folder
set top $::env(SYNTH_TOP)
set libs $::env(EQCHECK_LIBS)
set removed $::env(EQCHECK_REMOVED_PORTS)

foreach input [list $netlist $stages] {
    if {![file exists $input]} {
        puts stderr "eqcheck: $input is missing"
        exit 5
    }
}

# WORK FOLDER
# eqcheck refuses paths through a link and inputs in its working folder, and build/ is
# a link, so it runs in the real folder with its inputs one level down.
file delete -force $folder
file mkdir $folder/in
set folder [exec realpath $folder]
set in $folder/in

# REFERENCE
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -G $parameter
}
set removals {}
foreach port $removed {
    lappend removals --remove-port $port
}
set lib_words {}
foreach lib $libs {
    lappend lib_words --lib $lib
}
if {[catch {exec gatesyn ref --top $top {*}$lib_words {*}$parameters {*}$removals --threads $::env(SYNTH_THREADS) \
        --findings $in/ref.findings -o $in/ref.v {*}$::env(SYNTH_SOURCES) 2> $folder/ref.log}]} {
    puts stderr "eqcheck: no reference was written, see $folder/ref.log"
    exit 5
}

# NETLIST COPY
# Ports taken off the reference become plain wires of the netlist's copy, so their drivers
# stay and nothing else changes.
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp -indices "module\\s+$top\\s*\\(" $text found]} {
    puts stderr "eqcheck: no module $top in $netlist"
    exit 5
}
set list_start [lindex $found 1]
set list_end [string first ")" $text $list_start]
set ports [lmap port [split [string range $text $list_start+1 $list_end-1] ,] { string trim $port }]
set body [string range $text $list_end+1 end]
foreach port $removed {
    set at [lsearch -exact [lmap name $ports { string trimleft $name \\ }] $port]
    if {$at < 0} {
        puts stderr "eqcheck: port $port is not in the header of $netlist"
        exit 5
    }
    set ports [lreplace $ports $at $at]
    set declaration [string map [list PORT $port] {^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?\\?PORT\s*;)}]
    if {![regsub -line $declaration $body {\1wire\2} body]} {
        puts stderr "eqcheck: no output declaration of $port in $netlist"
        exit 5
    }
}
set header "[string range $text 0 $list_start][join $ports {, }])"
set channel [open $in/net.v w]
puts -nonewline $channel $header$body
close $channel

# HINTS
file copy $stages $in/stages

# JOB
set quoted [lmap lib $libs { format '%s' $lib }]
set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk'\]"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/stages'\]"
if {[llength $::env(EQCHECK_IGNORED_CELLS)]} {
    puts $channel "ignored_cells: \[[join [lmap cell $::env(EQCHECK_IGNORED_CELLS) { format '%s' $cell }] {, }]\]"
}
puts $channel "threads: $::env(SYNTH_THREADS)"
puts $channel "budget_wall_s: $::env(EQCHECK_WALL_S)"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel

# PROOF
# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused input.
cd $folder
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    if {$code eq ""} {
        puts stderr $message
        set code 5
    }
    puts stderr "eqcheck: exit $code, no proof"
    exit $code
}
puts "eqcheck: proved equal"
