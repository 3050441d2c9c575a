# Hand-off views of the final layout, one kind a session (HANDOFF_VIEW): the timing view of the slow or fast corner,
# with the slow one also the abstract and the netlist, or the constraints of one mode (func, shift or capture)

# One corner a session for a timing view: with both loaded, the fast view takes the slow corner's clock-to-output
set view $::env(HANDOFF_VIEW)
if {$view in {slow fast}} {
    set flow_corners [list $view]
}
source $::env(FLOW_DIR)/setup.tcl
set folder $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)

read_db $results/6_final.odb
set ::clock_tree_built 1

if {$view in {slow fast}} {
    # The model's constraints lack set_driving_cell, which the model would otherwise count into every arc from a port
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    read_spef $results/6_final.spef

    set tag [dict get {slow ss fast ff} $view]
    write_timing_model -library_name ${top}_$tag $folder/${top}_$tag.lib
} else {
    # A mode's constraints as the timer reads them on this layout, at both corners. The port budgets then name the
    # register at the mean clock arrival, and the file no longer sources sign-off's SDC procedures. The parasitics
    # come first, so that the register is chosen on extracted wires.
    source $platform/setRC.tcl
    read_spef $results/6_final.spef
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $folder/$top.$view.sdc

    # The writer names the slow library in each set_driving_cell, which a session of the fast corner lacks. The
    # cell name alone finds the driver at either corner.
    set file [open $folder/$top.$view.sdc]
    set text [read $file]
    close $file
    set file [open $folder/$top.$view.sdc w]
    puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
    close $file
}

# Abstract and netlist once, with the slow corner
if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$top.lef

    # Taps, fill and decaps carry no logic
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $folder/$top.v
}
