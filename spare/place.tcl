# Spare modules into the routed release 1.1 database, every 1.1 cell locked where it stands

source $::env(FLOW_DIR)/setup.tcl
read_design $::env(SPARE_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $results/spare_plan.tcl

# Lock every 1.1 cell
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set locked [$inst getName] 1
    }
}

# Fill and decap only where a module goes
set removed 0
foreach name $spare_fill_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare: no fill cell $name" }
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { error "spare: $name is no fill cell" }
    odb::dbInst_destroy $inst
    incr removed
}

# Modules
set created 0
set spares {}
foreach module $spare_modules {
    lassign $module module_name members
    foreach member $members {
        lassign $member cell master_name x y orient
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spare: no master $master_name" }
        set name spare_${module_name}_$cell
        if {[$block findInst $name] ne "NULL"} { error "spare: $name exists" }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        lappend spares $inst
        incr created
    }

    # Tie nets, one for each tie cell of the module
    foreach tie $spare_ties {
        lassign $tie tie_cell net_suffix loads
        set net [odb::dbNet_create $block spare_${module_name}_$net_suffix]
        $net setSigType SIGNAL
        set driver [$block findInst spare_${module_name}_$tie_cell]
        foreach iterm [$driver getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { $iterm connect $net }
        }
        foreach load $loads {
            lassign $load cell pin
            set iterm [[$block findInst spare_${module_name}_$cell] findITerm $pin]
            if {$iterm eq "NULL"} { error "spare: no pin $pin on $cell" }
            $iterm connect $net
        }
        $net setDoNotTouch 1
    }
}
foreach inst $spares {
    $inst setDoNotTouch 1
}
global_connect
puts "spare: $removed fill and decap cells removed, $created spare cells in [llength $spare_modules] modules"

# Fill and decap back in the windows before any routing, as the flow fills
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
set fill_before [llength [$block getInsts]]
filler_placement $fillers
global_connect
puts "spare: [expr {[llength [$block getInsts]] - $fill_before}] fill and decap cells put back"
check_placement

# The 1.1 cells as they were; the spares stay fixed
foreach inst [$block getInsts] {
    if {[dict exists $locked [$inst getName]]} { $inst setPlacementStatus PLACED }
}
write_db $results/8_1_place.odb
write_def $results/8_1_place.def
