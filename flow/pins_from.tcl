# every signal pin of the block takes the layer, shape and place that it has in the floorplan DEF named by
# PINS_FROM; a pin missing there, or one there that the block lacks, stops the run
set handle [open $::env(PINS_FROM)]
set text [read $handle]
close $handle
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || $def_units != $dbu} {
    error "pins: $::env(PINS_FROM) has no distance units of $dbu a micron"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
    error "pins: no PINS section in $::env(PINS_FROM)"
}

set shapes [dict create]
set status [dict create]
foreach entry [regexp -all -inline {\n\s*- \S+ \+ NET[^;]*;} $pins_text] {
    regexp {^\s*- (\S+)} $entry -> name
    set pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    if {![regexp $pattern $entry -> layer x1 y1 x2 y2 placement x y]} {
        error "pins: pin $name in $::env(PINS_FROM) is not one shape placed north"
    }
    dict set shapes $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    dict set status $name $placement
}
if {[dict size $shapes] == 0} {
    error "pins: no pin read from $::env(PINS_FROM)"
}

set tech [[ord::get_db] getTech]
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $shapes $name]} {
        error "pins: $name has no place in $::env(PINS_FROM)"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    lassign [dict get $shapes $name] layer x1 y1 x2 y2
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    # the DEF writes a firm pin as FIXED
    $bpin setPlacementStatus [string map {FIXED FIRM} [dict get $status $name]]
    dict unset shapes $name
    incr placed
}
if {[dict size $shapes] > 0} {
    error "pins: the block has no port for [join [dict keys $shapes] {, }]"
}
puts "pins: $placed pins placed as in $::env(PINS_FROM)"
