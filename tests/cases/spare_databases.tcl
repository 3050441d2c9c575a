# Bad copies of the spare layout for the spare check, one fault each, run in the layout tool:
#   SPARE_DB=build/spare/final/6_final.odb SPARE_CASE=module_removed SPARE_CASE_OUT=DIR
# module_removed: the module farthest from its nearest neighbour loses every cell and tie net, so that the hole
# it leaves is the largest any one module can leave.
# output_wired: a spare inverter of the module nearest the core centre drives the input net of the nearest cell of
# the design, as a fix would use it, while its own input stays tied.

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set case $::env(SPARE_CASE)
set out $::env(SPARE_CASE_OUT)

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Modules and the centres of their cells
set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(m\d+)_} [$inst getName] -> module]} {
        dict lappend members $module $inst
    }
}
if {![dict size $members]} {
    puts "spare case: no spare modules in $::env(SPARE_DB)"
    exit 1
}
set centres [dict create]
dict for {module insts} $members {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre [$inst getBBox]] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    dict set centres $module [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

switch $case {
    module_removed {
        set chosen ""
        set widest -1
        dict for {module here} $centres {
            set nearest inf
            dict for {other there} $centres {
                if {$other ne $module} { set nearest [expr {min($nearest, [distance $here $there])}] }
            }
            if {$nearest > $widest} {
                set widest $nearest
                set chosen $module
            }
        }
        # dont-touch is cleared on the module's cells and nets, or the database refuses to take them apart
        set tie_nets {}
        foreach inst [dict get $members $chosen] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [regexp "^spare_${chosen}_(lo|hi)\\d+$" [$net getName]]} {
                    lappend tie_nets [$net getName]
                    $net setDoNotTouch 0
                }
            }
            $inst setDoNotTouch 0
        }
        foreach inst [dict get $members $chosen] {
            odb::dbInst_destroy $inst
        }
        foreach name [lsort -unique $tie_nets] {
            odb::dbNet_destroy [$block findNet $name]
        }
        puts [format "spare case: %s removed, %d cells and %d tie nets, %.1f um from the nearest module" $chosen \
            [llength [dict get $members $chosen]] [llength [lsort -unique $tie_nets]] \
            [expr {$widest / double([$block getDbUnitsPerMicron])}]]
    }
    output_wired {
        set core [centre [$block getCoreArea]]
        set chosen [lindex [lsort -real -index 1 [lmap {module here} $centres { list $module [distance $here $core] }]] 0 0]
        set spare ""
        foreach inst [dict get $members $chosen] {
            if {[regexp {^INV} [[$inst getMaster] getName]]} {
                set spare $inst
                break
            }
        }
        if {$spare eq ""} {
            puts "spare case: no inverter in module $chosen"
            exit 1
        }
        set spare_at [centre [$spare getBBox]]
        set target ""
        set nearest inf
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[string match spare_* [$inst getName]] || [$master isBlock]
                || [regexp {^(FILLER|DECAP|TAPCELL|TIE)} [$master getName]]} continue
            set gap [distance [centre [$inst getBBox]] $spare_at]
            if {$gap >= $nearest} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    set target $iterm
                    set nearest $gap
                    break
                }
            }
        }
        set net [$target getNet]
        foreach iterm [$spare getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        set net_kept [$net isDoNotTouch]
        $spare setDoNotTouch 0
        $net setDoNotTouch 0
        if {[$output getNet] ne "NULL"} {
            $output disconnect
        }
        $output connect $net
        $spare setDoNotTouch 1
        $net setDoNotTouch $net_kept
        puts "spare case: [$spare getName]/[[$output getMTerm] getName] drives [$net getName], the net of\
            [[$target getInst] getName]/[[$target getMTerm] getName]"
    }
    default {
        puts "spare case: unknown case $case"
        exit 1
    }
}

file mkdir $out
write_db $out/6_final.odb
