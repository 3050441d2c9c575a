# Facts of the spare cells in a routed database, one per line, for scripts/check_spares.py:
#   SPARE_DB=build/spare/final/6_final.odb SPARE_FACTS=build/spare/reports/spare_facts.txt

set database $::env(SPARE_DB)
set facts_file $::env(SPARE_FACTS)
file delete -force $facts_file
if {![file exists $database]} {
    puts "spare facts: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.4f [expr {$value / $::dbu}] }
}
proc direction {iterm} {
    string tolower [[$iterm getMTerm] getIoType]
}

set facts [open $facts_file.part w]
puts $facts [join [list die {*}[microns [$block getDieArea]]] \t]

# Placement rows, which the floorplan cut around the macros and their halos
foreach row [$block getRows] {
    puts $facts [join [list row [$row getName] {*}[microns [$row getBBox]]] \t]
}

# Macros, for the channels beside them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $facts [join [list macro [$inst getName] {*}[microns [$inst getBBox]]] \t]
    }
}

# Spare and tie cells with their signal pins
set cells 0
set nets [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr cells
    puts $facts [join [list cell [$inst getName] [[$inst getMaster] getName] {*}[microns [$inst getBBox]] \
        [$inst getPlacementStatus] [$inst isDoNotTouch]] \t]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        puts $facts [join [list pin [$inst getName] [[$iterm getMTerm] getName] [direction $iterm] $net_name] \t]
        if {$net ne "NULL"} {
            dict set nets $net_name $net
        }
    }
}

# Every pin and port on the nets that those cells touch
dict for {name net} $nets {
    puts $facts [join [list net $name [$net getSigType] [llength [$net getBTerms]]] \t]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        puts $facts [join [list member $name [$inst getName] [[$inst getMaster] getName] \
            [[$iterm getMTerm] getName] [direction $iterm]] \t]
    }
}
puts $facts [join [list end $cells [dict size $nets]] \t]
close $facts
file rename -force $facts_file.part $facts_file
puts "spare facts: $cells cells and [dict size $nets] nets written to $facts_file"
