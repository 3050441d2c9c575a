# Clock skew and insertion delay of the routed poolet_rxe at SS, one mode a session:
#   CHECK_MODE=func openroad -exit -no_init -threads 2 scripts/check_clock_tree.tcl
# FLOW_RESULTS names the layout folder (default build/flow), CHECK_OUT the report folder (default build/checks).

set platform $::env(FLOW_HOME)/platforms/asap7
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]

# Limits and the clocks of each mode
set skew_limit 60.0
set insertion_limit 380.0
set mode_clocks {
    func {core_clk link_clk ring_clk}
    capture {core_clk link_clk scan_clk}
    shift {scan_clk}
}

proc give_up {text} {
    puts "CHECK clock_tree_$::mode not_run - FAIL"
    puts "  $text"
    exit 1
}

if {![dict exists $mode_clocks $mode]} {
    give_up "no clocks known for mode $mode"
}
set sdc_file constraints/poolet_rxe.$mode.sdc
foreach need [list $results/6_final.def $results/6_final.spef $sdc_file] {
    if {![file exists $need]} { give_up "missing $need" }
}
file mkdir $out

# Kit views at SS, as the flow reads them
if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    foreach vt {LVT RVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

    read_def $results/6_final.def
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    read_spef $results/6_final.spef
} message]} {
    give_up "reading the design failed: $message"
}

# Every driver on a clock path must carry extracted parasitics, or its wire delays are zero. The timer lists the
# drivers without them, one pin a line (tie cells, unloaded outputs).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare_clock_drivers {}
foreach line [split $annotation \n] {
    if {[string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
    if {![regexp {^ (\S+)$} $line -> name] || [set driver [get_pins -quiet $name]] eq ""} {
        give_up "unparsed line of the annotation report: $line"
    }
    if {[llength [get_property $driver clocks]]} {
        lappend bare_clock_drivers $name
    }
}
if {[llength $bare_clock_drivers]} {
    give_up "[llength $bare_clock_drivers] clock drivers without parasitics, such as [lindex $bare_clock_drivers 0]"
}

# Sinks: flop and SRAM clock pins. Lockup latches and clock gates are loads of the tree but no sinks, and tied
# spare flops are on no tree.
source [file join [file dirname [info script]] spare_flops.tcl]
set tied_spares [tied_spare_flops [ord::get_db_block]]
set spare_flops 0
set controllers {u_core_occ u_link_occ u_ring_clock_mux}
set in_controller "^([join $controllers |])\\."
set sinks {}
set lockups 0
set unclocked 0
set unclocked_sinks {}
foreach pin [concat [get_pins -quiet */CLK] [get_pins -quiet */clk] [get_pins -quiet */wclk] [get_pins -quiet */rclk]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^DLL|^DHL} $cell]} {
        incr lockups
        continue
    }
    if {![regexp {^(SDF|DFF)|^fake} $cell]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        if {[dict exists $tied_spares [get_full_name [get_cells -of_objects $pin]]]} {
            incr spare_flops
            continue
        }
        # Only a controller's flops on the side of its mux that the mode holds still may go without a clock
        if {[regexp $in_controller [get_full_name $pin]]} {
            incr unclocked
        } else {
            lappend unclocked_sinks [get_full_name $pin]
        }
        continue
    }
    if {[llength $clocks] > 1} {
        give_up "[get_full_name $pin] sees [llength $clocks] clocks"
    }
    lappend sinks [list $pin [get_name $clocks] $cell]
}
if {![llength $sinks]} {
    give_up "no clocked flop or SRAM clock pin"
}

# Late rise arrival at each sink, with the SDC's derates. The arrival is taken from the clock port, whose source
# latency is zero, so it is the insertion delay. A sink counts when its clock passes the merge cell of a clock
# controller. The controllers' own flops are clocked ahead of that cell and are left out; any other flop clocked
# around its controller fails the check.
set merge_output {clock_mux[._]u_merge/Y$}
sta::find_timing
set arrivals {}
set controller_flops 0
set bypassing {}
foreach sink $sinks {
    lassign $sink pin clock cell
    set name [get_full_name $pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        give_up "no clock arrival at $name"
    }
    set controller ""
    foreach step [$path pins] {
        if {[regexp $merge_output [get_full_name $step]]} {
            regexp {core_occ|link_occ|ring_clock_mux} [get_full_name $step] controller
            break
        }
    }
    if {$controller eq ""} {
        if {[regexp $in_controller $name]} {
            incr controller_flops
        } else {
            lappend bypassing $name
        }
        continue
    }
    dict lappend arrivals $clock [list [expr {[$path arrival] * 1e12}] $name $cell u_$controller]
}

set report [open $out/clock_tree_$mode.rpt w]
puts $report "mode $mode, corner SS, late rise arrival in ps with the SDC's derates, at each flop and SRAM clock pin"
set failures 0
foreach clock [dict get $mode_clocks $mode] {
    if {![dict exists $arrivals $clock]} {
        puts [format "CHECK skew_%s_%s none %.0f FAIL" $mode $clock $skew_limit]
        puts [format "CHECK insertion_%s_%s none %.0f FAIL" $mode $clock $insertion_limit]
        incr failures 2
        continue
    }
    set ordered [lsort -real -index 0 [dict get $arrivals $clock]]
    lassign [lindex $ordered 0] earliest earliest_pin
    lassign [lindex $ordered end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set macros [llength [lsearch -all -index 2 -glob $ordered fake*]]
    foreach {name value limit} [list skew $skew $skew_limit insertion $latest $insertion_limit] {
        set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failures }
        puts [format "CHECK %s_%s_%s %.1f %.0f %s" $name $mode $clock $value $limit $verdict]
    }
    puts [format "  %s: %d flops and %d SRAM clock pins, earliest %.1f ps at %s, latest %.1f ps at %s" \
        $clock [expr {[llength $ordered] - $macros}] $macros $earliest $earliest_pin $latest $latest_pin]

    # Branches of a clock that reaches its sinks through more than one controller (scan_clk in shift)
    set branches [lsort -unique [lmap entry $ordered { lindex $entry 3 }]]
    if {[llength $branches] > 1} {
        foreach branch $branches {
            set members [lsearch -all -inline -index 3 -exact $ordered $branch]
            puts [format "  %s behind %s: %d sinks, earliest %.1f ps, latest %.1f ps" $clock $branch [llength $members] \
                [lindex $members 0 0] [lindex $members end 0]]
        }
    }
    puts $report "\nclock $clock"
    foreach entry $ordered {
        lassign $entry arrival pin cell branch
        puts $report [format "%8.1f  %-20s %-18s %s" $arrival $cell $branch $pin]
    }
}
close $report

# The timer's worst launch and capture pair of each clock, less its uncertainty. It also counts the controllers'
# own clock gates as capturing registers, so it is given beside the check and not held to it.
report_clock_skew -digits 1 > $out/clock_tree_${mode}_pairs.rpt
set pairs [open $out/clock_tree_${mode}_pairs.rpt]
set pair_text [read $pairs]
close $pairs
set pairs_found 0
foreach line [split $pair_text \n] {
    if {[regexp {^Clock (\S+)} $line -> pair_clock]} {
        set uncertainty 0
        continue
    }
    if {[regexp {^\s*-?[\d.]+ source latency (\S+)} $line -> source]} continue
    if {[regexp {^\s*-?[\d.]+ target latency (\S+)} $line -> target]} continue
    if {[regexp {^\s*(-?[\d.]+) clock uncertainty} $line -> uncertainty]} continue
    if {[regexp {^\s*(-?[\d.]+) setup skew} $line -> value]} {
        puts [format "  %s: worst pair by the timer %.1f ps, from %s to %s" $pair_clock [expr {$value - $uncertainty}] \
            $source $target]
        incr pairs_found
    }
}
if {$pairs_found != [llength [dict get $mode_clocks $mode]]} {
    puts "CHECK skew_pairs_$mode unparsed - FAIL"
    incr failures
}
puts "  not counted: $controller_flops flops of the clock controllers ahead of their muxes, $lockups lockup latches,\
    $unclocked controller flops without a clock in this mode, $spare_flops tied spare flops"
if {[llength $unclocked_sinks]} {
    puts "CHECK clock_missing_$mode [llength $unclocked_sinks] 0 FAIL"
    puts "  no clock in this mode: [lrange $unclocked_sinks 0 4]"
    incr failures
}
if {[llength $bypassing]} {
    puts "CHECK clock_bypass_$mode [llength $bypassing] 0 FAIL"
    puts "  clocked around the controllers: [lrange $bypassing 0 4]"
    incr failures
}

if {$failures} {
    exit 1
}
