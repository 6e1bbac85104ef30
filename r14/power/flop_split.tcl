# Release 1.4, section 1: the split of each flip-flop's power into its clock pin's part and its
# data's part, for r14/power/tables.py. Run by OpenROAD's timer on the files of one sign-off
# power run (signoff run CONFIG --only power --out RUN):
#
#   SPLIT_RUN=RUN SPLIT_OUT=FILE.tsv SPLIT_LIB=TYPICAL.lib openroad -no_splash -exit r14/power/flop_split.tcl
#
# It reads the run's routed database (RUN/layout/final.odb), its extracted parasitics at the
# typical corner (RUN/parasitics/*typ*.spef), its port loads and drivers (RUN/power/ports.sdc)
# and the activity of every pin from the run's gate simulation (RUN/activity/activity.tcl),
# and computes each flip-flop's power twice:
#   as_is       with every pin's activity as the run gives it (sign-off's own inputs, so the
#               figure must match sign-off's power/instances.tsv: tables.py reports the gap)
#   clock_only  with the toggle rate of every pin of the flip-flop but its clock pin set to 0
#               (data, scan data, scan enable, reset and output), each pin's duty kept
# clock_only is the clock pin's part: the internal power of the clock pin's own arcs, with the
# state-dependent tables weighted by the kept duties, and the leakage. The data's part is the
# rest (the output's switching power and the internal power of the data and output arcs).
# Writes FILE.tsv: instance, cell, then internal, switching, leakage and total in W as_is,
# then the same four clock_only. Exits 1 on a missing input or a failure of the timer.
#
# Options for another kit (release 1.5, ASAP7), each an environment variable; without them
# the run is release 1.4's:
#   SPLIT_LIB         may hold several Liberty files (a Tcl list: the kit's TT families)
#   SPLIT_FLOPS       the flip-flop masters, a list of glob patterns (default sg13g2_*dfrbp*;
#                     ASAP7: SDF* DFF* ASYNC_DFF*)
#   SPLIT_GATES_OUT   also writes each clock gate's power as is and closed (every pin of the
#                     gate but its clock pin at zero toggles, the duties kept) to this file,
#                     in the same columns: the closed part is what a gate that never opens
#                     draws at its place in the tree
#   SPLIT_GATE_CELLS  the clock gate masters, glob patterns (default sg13g2_*lgcp*; ASAP7:
#                     ICG*)

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flop_split: FAIL environment variable $name is not set"
        exit 1
    }
    return $::env($name)
}

set run [need SPLIT_RUN]
set out [need SPLIT_OUT]
set lib [need SPLIT_LIB]
set flop_cells {sg13g2_*dfrbp*}
if {[info exists ::env(SPLIT_FLOPS)] && $::env(SPLIT_FLOPS) ne ""} {
    set flop_cells $::env(SPLIT_FLOPS)
}
set gate_cells {sg13g2_*lgcp*}
if {[info exists ::env(SPLIT_GATE_CELLS)] && $::env(SPLIT_GATE_CELLS) ne ""} {
    set gate_cells $::env(SPLIT_GATE_CELLS)
}
set gates_out ""
if {[info exists ::env(SPLIT_GATES_OUT)]} {
    set gates_out $::env(SPLIT_GATES_OUT)
}
# the typical extraction: IHP's sign-off names it *typ*, ASAP7's TT
set spefs [glob -nocomplain $run/parasitics/*typ*.spef]
if {[llength $spefs] == 0} {
    set spefs [glob -nocomplain $run/parasitics/TT.spef]
}
foreach file [list {*}$lib $run/layout/final.odb $run/power/ports.sdc $run/activity/activity.tcl] {
    if {![file exists $file]} {
        puts "flop_split: FAIL missing $file"
        exit 1
    }
}
if {[llength $spefs] != 1} {
    puts "flop_split: FAIL expected one typical SPEF in $run/parasitics, found [llength $spefs]"
    exit 1
}

if {[catch {
    foreach file $lib {
        read_liberty $file
    }
    read_db $run/layout/final.odb
    # the SPEF's own hierarchy divider, as it was written
    set divider [lindex [exec grep -m1 DIVIDER [lindex $spefs 0]] 1]
    sta::set_path_divider $divider
    read_spef [lindex $spefs 0]
    sta::set_path_divider /
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $run/power/ports.sdc
    # the activity file keeps its figures in the namespace ::so
    namespace eval ::so {}
    source $run/activity/activity.tcl

    # the flip-flops: cells of the kit's flip-flop families (scan and plain, with reset)
    set flops {}
    set gates {}
    foreach inst [sta::network_leaf_instances] {
        set master [get_property $inst ref_name]
        foreach pattern $flop_cells {
            if {[string match $pattern $master]} {
                lappend flops $inst
                break
            }
        }
        foreach pattern $gate_cells {
            if {$gates_out ne "" && [string match $pattern $master]} {
                lappend gates $inst
                break
            }
        }
    }
    if {$gates_out ne "" && [llength $gates] == 0} {
        error "no clock gate found"
    }
    if {[llength $flops] == 0} {
        error "no flip-flop found"
    }

    puts "flop_split: inputs read, [llength $flops] flip-flops, [clock format [clock seconds] -format %T]"
    # power as the run's activity gives it
    set scene [sta::cmd_scene]
    foreach inst [concat $flops $gates] {
        set as_is($inst) [sta::instance_power $inst $scene]
    }

    # every pin of each flip-flop but the clock pin: toggles set to 0, duty kept. The duties
    # are all read first: reading a pin's activity after a change recomputes the activities
    set pins {}
    foreach inst [concat $flops $gates] {
        foreach pin [get_pins -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} {
                continue
            }
            lappend pins $pin [lindex [get_property $pin activity] 1]
        }
    }
    set zeroed 0
    foreach {pin duty} $pins {
        sta::set_power_pin_activity $pin 0 $duty
        incr zeroed
    }
    puts "flop_split: as-is power read, [clock format [clock seconds] -format %T]"

    set table [open $out w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w\tclock_switching_w\tclock_leakage_w\tclock_total_w"
    foreach inst $flops {
        set name [string map {\\ {}} [get_full_name $inst]]
        set clock_only [sta::instance_power $inst $scene]
        puts $table [join [list $name [get_property $inst ref_name] {*}$as_is($inst) {*}$clock_only] \t]
    }
    close $table
    if {$gates_out ne ""} {
        set table [open $gates_out w]
        puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclosed_internal_w\tclosed_switching_w\tclosed_leakage_w\tclosed_total_w"
        foreach inst $gates {
            set name [string map {\\ {}} [get_full_name $inst]]
            set closed [sta::instance_power $inst $scene]
            puts $table [join [list $name [get_property $inst ref_name] {*}$as_is($inst) {*}$closed] \t]
        }
        close $table
        puts "flop_split: [llength $gates] clock gates, written $gates_out"
    }
    puts "flop_split: [llength $flops] flip-flops, $zeroed pins set to 0 toggles, written $out"
} error]} {
    puts "flop_split: FAIL $error"
    exit 1
}
