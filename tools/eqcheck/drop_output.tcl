#!/usr/bin/env tclsh
# Turns an output port of a netlist's top module into an inner wire
# Usage: tclsh drop_output.tcl NETLIST TOP PORT > COPY

lassign $argv netlist top port
if {[llength $argv] != 3} {
    puts stderr "usage: drop_output.tcl NETLIST TOP PORT"
    exit 2
}
set file [open $netlist]
set text [read $file]
close $file

# Port list of the top module
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $text -> range]} {
    puts stderr "drop_output: $netlist has no module $top"
    exit 1
}
set names [regexp -all -inline {[^\s,]+} [string range $text {*}$range]]
if {$port ni $names} {
    puts stderr "drop_output: $port is no port of $top in $netlist"
    exit 1
}
set kept [lsearch -all -inline -exact -not $names $port]
set text [string replace $text {*}$range [join $kept ", "]]

# Its declaration becomes a wire
if {![regsub "\\moutput(\\s+(?:wire\\s+)?(?:\\\[\[0-9:\]+\\\]\\s*)?)$port\\s*;" $text "wire\\1$port;" text]} {
    puts stderr "drop_output: $netlist declares no output $port"
    exit 1
}
puts -nonewline $text
