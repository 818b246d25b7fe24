# usage: tclsh flow/power_sources.tcl CONFIG SOURCES
# puts the grid's feed points in place of the configuration's [power.sources] table, so that the
# points follow the outline
lassign $argv config_file sources_file
set handle [open $config_file]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set handle [open $sources_file]
set sources [string trimright [read $handle] \n]
close $handle

set kept {}
set skipping 0
foreach line $lines {
    if {[regexp {^\[\[?[A-Za-z_.]+\]\]?\s*$} $line]} {
        set skipping [expr {[string trim $line] eq {[power.sources]}}]
    }
    if {!$skipping} {
        lappend kept $line
    }
}
while {[llength $kept] && [string trim [lindex $kept end]] eq ""} {
    set kept [lrange $kept 0 end-1]
}
set text "[join $kept \n]\n\n$sources\n"
set handle [open $config_file r]
set old [read $handle]
close $handle
if {$old ne $text} {
    set handle [open $config_file w]
    puts -nonewline $handle $text
    close $handle
    puts "power sources: $config_file updated"
}
