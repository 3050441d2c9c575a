# Tied spare flops of a loaded block, for the checks that count flops

# A tie net has one driver, a tie cell named spare_*, and no port
proc spare_tie_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    set drivers [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getIoType] ne "INOUT"} continue
        set iterm
    }]
    if {[llength $drivers] != 1} {
        return 0
    }
    set inst [[lindex $drivers 0] getInst]
    expr {[string match spare_* [$inst getName]] && [regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]}
}

# A flop named spare_* counts as a tied spare only when every signal input is on a tie net and every output is
# open, so a spare that a fix has taken into use is an ordinary flop again
proc tied_spare_flops {block} {
    set tied [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set tied_pins 1
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {![spare_tie_net $net]} { set tied_pins 0 }
            } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                set tied_pins 0
            }
        }
        if {$tied_pins} {
            dict set tied $name 1
        }
    }
    return $tied
}
