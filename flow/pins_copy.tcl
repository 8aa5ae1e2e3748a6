# PINS FROM A RELEASE
# Places every signal pin where a released layout has it: same layer, same
# shape, same place, so that the block is pin compatible with that release.
# Fails if a port of the design is missing from that layout or if that layout
# has a signal pin that the design lacks.
set channel [open $pin_source_def]
set def_text [read $channel]
close $channel
if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $def_text -> def_units]} {
    error "no units in $pin_source_def"
}
set pins_start [string first "\nPINS " $def_text]
set pins_end [string first "\nEND PINS" $def_text]
if {$pins_start < 0 || $pins_end < 0} {
    error "no PINS section in $pin_source_def"
}
set pins_text [string range $def_text $pins_start $pins_end]
unset def_text

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != $def_units} {
    error "database units $dbu, $pin_source_def $def_units"
}
set copied_pins 0
set source_pins {}
foreach entry [regexp -all -inline {\n\s*- \S+ \+ NET [^;]*;} $pins_text] {
    if {[string match "*SPECIAL*" $entry]} {
        continue
    }
    if {![regexp {^\s*- (\S+) } $entry -> name]
        || ![regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry -> layer_name x1 y1 x2 y2]
        || ![regexp {\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N} $entry -> status x y]} {
        error "pin entry not understood in $pin_source_def: [string trim $entry]"
    }
    set name [string map {"\\" ""} $name]
    lappend source_pins $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin $name of $pin_source_def is not a port of the design"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "no layer $layer_name"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    incr copied_pins
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isSpecial]} {
        continue
    }
    if {[lsearch -exact $source_pins [$bterm getName]] < 0} {
        error "port [$bterm getName] has no pin in $pin_source_def"
    }
}
puts "pins: $copied_pins copied from $pin_source_def"
