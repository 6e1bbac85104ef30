# Release 1.5, section 2: an estimate of what a power recovery stage could save on an ASAP7
# routed layout (the lead's recovery stage of the level is the measure; this is its forecast
# on the base). OpenROAD's timer on the files of one sign-off power run, in two phases, each
# its own process:
#
#   RECOVER_PHASE=ss  the slow corner: the kit's SS Liberty, the run's routed database
#     (RUN/layout/final.odb), the layout's slow extraction (RECOVER_SPEF_SS, the flow's ECO
#     stage's *_slow.spef) and the level's own constraints in the functional mode
#     (RECOVER_SDC, sourced as sign-off sources them, with SIGNOFF_MODE=func and signoff's SDC
#     helper). Each cell that a recovery may touch takes the next smaller size of its function
#     in the kit (the same name but for the drive, the kit's dont_use sizes xp and x1p left
#     out) where the worst setup slack through its output lies at least RECOVER_GUARD ns above
#     the floor RECOVER_FLOOR (ns); then, in up to five rounds, every swapped cell on a path
#     whose slack fell under the floor, or whose output now breaks a slew or capacitance limit
#     that it did not break before, takes its size back. Left as they are: the clock network
#     (cells on clock nets and clock gates), the pass-through (u_pass.*), port and scan-out
#     buffers, spares, the revision ties, and the hold buffers (hold*, whose delay the hold
#     margin needs). Writes RECOVER_OUT: one line per kept swap, instance, old and new master,
#     and a head with the worst slack before and after.
#   RECOVER_PHASE=tt  the typical corner: the kit's TT Liberty, the same database, the run's
#     TT extraction, port loads and activity (sign-off's own inputs of the power run); the
#     power of every instance before and after the swaps of RECOVER_SWAPS; writes RECOVER_OUT
#     with the totals (W) and the change by kind of cell.
# The wires stay as routed (no cell is moved and no net rerouted), so the estimate leaves out
# what a stage's legalisation and rerouting change; hold at the fast corner is not judged (a
# smaller cell is slower, which hold does not mind), nor is buffer removal (the base's repair
# buffers rebuffer* are reported as a line of their own by r15/power/recovery.py).
# Environment: RECOVER_PHASE, RECOVER_RUN, RECOVER_LIBS (a Tcl list), RECOVER_OUT, and for ss
# RECOVER_SPEF_SS, RECOVER_SDC (a Tcl list), RECOVER_FLOOR, RECOVER_GUARD; for tt
# RECOVER_SWAPS. Exits 1 on a missing input, an unread file or a failure of the timer.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "recovery: FAIL environment variable $name is not set"
        exit 1
    }
    return $::env($name)
}

set phase [need RECOVER_PHASE]
set run [need RECOVER_RUN]
set libs [need RECOVER_LIBS]
set out [need RECOVER_OUT]
if {$phase ni {ss tt}} {
    puts "recovery: FAIL RECOVER_PHASE is '$phase', not ss or tt"
    exit 1
}
foreach file [list {*}$libs $run/layout/final.odb] {
    if {![file exists $file]} {
        puts "recovery: FAIL missing $file"
        exit 1
    }
}

# cells that the estimate leaves as they are, by name
set kept_names {clkbuf_* clkload* port_buffer_* scan_out_buffer_* spare_* u_cfg_core.u_rev_* u_pass.* hold*}

proc is_kept {inst} {
    global kept_names
    set name [string map {\\ {}} [get_full_name $inst]]
    foreach pattern $kept_names {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    set master [get_property $inst ref_name]
    if {[string match ICG* $master] || [string match TIE* $master] || [string match FILLER* $master]
        || [string match DECAP* $master] || [string match TAPCELL* $master]} {
        return 1
    }
    # a cell on a clock net (the tree's buffers and inverters, the gated clocks' buffers)
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# the next smaller size of a master in the loaded libraries: <function>x<drive><suffix>_ASAP7_75t_<vt>,
# the drive an integer or with 'p' for a point; sizes under 1 (xp) and the x1p sizes are the
# kit's dont_use
proc drive_of {text} {
    return [expr {double([string map {p .} $text])}]
}
set smaller_cache [dict create]
proc smaller_master {master} {
    global smaller_cache
    if {[dict exists $smaller_cache $master]} {
        return [dict get $smaller_cache $master]
    }
    set best ""
    if {[regexp {^(.+)x([0-9p]+)([A-Za-z]*)_ASAP7_75t_([A-Z]+)$} $master -> base drive suffix vt]} {
        set own [drive_of $drive]
        set best_drive 0
        foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
            set name [get_property $cell name]
            if {![regexp {^(.+)x([0-9p]+)([A-Za-z]*)_ASAP7_75t_([A-Z]+)$} $name -> other_base other_drive other_suffix]} {
                continue
            }
            if {$other_base ne $base || $other_suffix ne $suffix} {
                continue
            }
            if {[string match p* $other_drive] || [string match 1p* $other_drive]} {
                continue
            }
            set value [drive_of $other_drive]
            if {$value < $own && $value > $best_drive} {
                set best $name
                set best_drive $value
            }
        }
    }
    dict set smaller_cache $master $best
    return $best
}

proc output_pins {inst} {
    set pins {}
    foreach pin [get_pins -of_objects $inst] {
        if {![$pin is_pwr_gnd] && [get_property $pin direction] eq "output"} {
            lappend pins $pin
        }
    }
    return $pins
}

# the worst setup slack (ns) through a cell's outputs; a very large figure where no path is timed
proc cell_slack {inst} {
    set worst 1e30
    foreach pin [output_pins $inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# the pins over a slew or capacitance limit, by name (the timer's violator report, read)
proc limit_violators {} {
    set found [dict create]
    if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
        return $found
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[string match "*VIOLATED*" $line]} {
            dict set found [lindex [regexp -all -inline {\S+} $line] 0] 1
        }
    }
    if {[dict size $found] == 0} {
        error "the timer counts limit violations, but its report names none"
    }
    return $found
}

if {[catch {
    foreach file $libs {
        read_liberty $file
    }
    read_db $run/layout/final.odb

    if {$phase eq "ss"} {
        set spef [need RECOVER_SPEF_SS]
        set floor [need RECOVER_FLOOR]
        set guard [need RECOVER_GUARD]
        set sdcs [need RECOVER_SDC]
        foreach file [list $spef {*}$sdcs] {
            if {![file exists $file]} {
                error "missing $file"
            }
        }
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef $spef
        sta::set_path_divider /
        # the level's constraints as sign-off reads them: the functional mode, the clock tree
        # built (signoff's SDC helper takes the clocks as propagated)
        set ::env(SIGNOFF_MODE) func
        set ::env(SIGNOFF_CORNER) SS
        set ::env(SIGNOFF_ROLE) slow
        source /opt/signoff/sdc.tcl
        set ::clock_tree_built 1
        # the constraints are in the library's units (ps and fF); the figures below in ns
        foreach file $sdcs {
            source $file
        }
        set_cmd_units -time ns -capacitance pF -resistance kOhm
        set before [expr {[sta::worst_slack_cmd max] * 1e9}]
        puts "recovery: worst setup slack at SS [format %.4f $before] ns, [clock format [clock seconds] -format %T]"
        set limits_before [limit_violators]

        # the candidates, most slack first
        set candidates {}
        set seen_masters 0
        foreach inst [get_cells *] {
            set master [get_property $inst ref_name]
            set target [smaller_master $master]
            if {$target eq "" || [is_kept $inst]} {
                continue
            }
            set slack [cell_slack $inst]
            if {$slack >= $floor + $guard} {
                lappend candidates [list $inst $master $target $slack]
            }
        }
        puts "recovery: [llength $candidates] cells with a smaller size and slack above [expr {$floor + $guard}] ns"
        set swapped [dict create]
        foreach item $candidates {
            lassign $item inst master target
            replace_cell $inst $target
            dict set swapped [get_full_name $inst] [list $inst $master $target]
        }
        for {set round 1} {$round <= 5} {incr round} {
            set undo [dict create]
            # paths under the floor: every swapped cell on them goes back
            foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                              -slack_max $floor] {
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    set name [get_full_name [$pin instance]]
                    if {[dict exists $swapped $name]} {
                        dict set undo $name 1
                    }
                }
            }
            # new slew or capacitance violations at a swapped cell's output
            set limits_now [limit_violators]
            foreach pin_name [dict keys $limits_now] {
                if {[dict exists $limits_before $pin_name]} {
                    continue
                }
                set name [join [lrange [split $pin_name /] 0 end-1] /]
                if {[dict exists $swapped $name]} {
                    dict set undo $name 1
                }
            }
            puts "recovery: round $round, [dict size $undo] cells take their size back"
            if {[dict size $undo] == 0} {
                break
            }
            foreach name [dict keys $undo] {
                lassign [dict get $swapped $name] inst master target
                replace_cell $inst $master
                dict unset swapped $name
            }
        }
        set after [expr {[sta::worst_slack_cmd max] * 1e9}]
        if {$after < $floor && $after < $before} {
            # still under the floor: nothing is kept
            foreach name [dict keys $swapped] {
                lassign [dict get $swapped $name] inst master target
                replace_cell $inst $master
            }
            set swapped [dict create]
            set after [expr {[sta::worst_slack_cmd max] * 1e9}]
        }
        set handle [open $out w]
        puts $handle "# recovery.tcl ss: worst setup slack [format %.4f $before] ns before, [format %.4f $after] ns after; floor $floor ns, guard $guard ns; [llength $candidates] candidates, [dict size $swapped] kept"
        foreach name [lsort [dict keys $swapped]] {
            lassign [dict get $swapped $name] inst master target
            puts $handle "[string map {\\ {}} $name]\t$master\t$target"
        }
        close $handle
        puts "recovery: [dict size $swapped] swaps kept, worst setup slack [format %.4f $after] ns, written $out"
    } else {
        set swaps_file [need RECOVER_SWAPS]
        set spefs [glob -nocomplain $run/parasitics/TT.spef]
        foreach file [list $swaps_file $run/power/ports.sdc $run/activity/activity.tcl] {
            if {![file exists $file]} {
                error "missing $file"
            }
        }
        if {[llength $spefs] != 1} {
            error "expected one TT SPEF in $run/parasitics, found [llength $spefs]"
        }
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER [lindex $spefs 0]] 1]
        read_spef [lindex $spefs 0]
        sta::set_path_divider /
        set_cmd_units -time ns -capacitance pF -resistance kOhm
        source $run/power/ports.sdc
        namespace eval ::so {}
        source $run/activity/activity.tcl
        set scene [sta::cmd_scene]
        set swaps {}
        set handle [open $swaps_file]
        while {[gets $handle line] >= 0} {
            if {[string match "#*" $line] || $line eq ""} {
                continue
            }
            set words [split $line \t]
            if {[llength $words] != 3} {
                error "unread line in $swaps_file: $line"
            }
            lappend swaps $words
        }
        close $handle
        # every swap's instance and old master checked before any power is read
        set swap_insts {}
        foreach item $swaps {
            lassign $item name master target
            set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
            if {$inst eq ""} {
                error "no instance $name"
            }
            if {[get_property $inst ref_name] ne $master} {
                error "$name is [get_property $inst ref_name], not $master"
            }
            if {[get_lib_cells -quiet */$target] eq ""} {
                error "no master $target in the libraries"
            }
            lappend swap_insts $inst $target
        }
        set insts [sta::network_leaf_instances]
        set total_before 0.0
        foreach inst $insts {
            set power_before([get_full_name $inst]) [lindex [sta::instance_power $inst $scene] 3]
            set total_before [expr {$total_before + $power_before([get_full_name $inst])}]
        }
        foreach {inst target} $swap_insts {
            replace_cell $inst $target
        }
        set total_after 0.0
        set handle [open $out w]
        puts $handle "instance\tcell\tbefore_w\tafter_w"
        foreach inst $insts {
            set name [get_full_name $inst]
            set now [lindex [sta::instance_power $inst $scene] 3]
            set total_after [expr {$total_after + $now}]
            if {abs($now - $power_before($name)) > 0} {
                puts $handle "[string map {\\ {}} $name]\t[get_property $inst ref_name]\t$power_before($name)\t$now"
            }
        }
        puts $handle "total\t-\t$total_before\t$total_after"
        close $handle
        puts "recovery: [llength $swaps] swaps, power [format %.6f [expr {$total_before * 1e3}]] mW before, [format %.6f [expr {$total_after * 1e3}]] mW after, written $out"
    }
} error]} {
    puts "recovery: FAIL $error"
    exit 1
}
