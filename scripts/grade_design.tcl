# usage: tclsh scripts/grade_design.tcl DESIGN GRADE_FILE OUT
# writes the design description of a speed grade: core_clk's period and target from the grade's file
lassign $argv design_file grade_file out_file
source $grade_file

set handle [open $design_file]
set text [read $handle]
close $handle

set period [format %.3f [expr {$core_period / 1000.0}]]
set pattern {("port": "core_clk",\s*"period_ns": )[0-9.]+(,\s*"target_ns": )[0-9.]+}
if {[regsub $pattern $text "\\1$period\\2$period" text] != 1} {
    error "grade design: no core_clk period in $design_file"
}

set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
