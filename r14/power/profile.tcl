# Release 1.4, section 3: power priced at a stage of the layout, before detailed routing, from
# port VCDs of the workload (r14/power/port_vcd.py: a busy kernel window and a frozen readout
# window), with laypnr's report_power_profile -input_vcd. The same VCDs given to set_power_test
# -input_vcd have placement and repair price that power (laypnr: help set_power_test).
#
#   PROFILE_ODB=STAGE.odb PROFILE_SDC=flow.sdc PROFILE_LIB=TYPICAL.lib \
#   PROFILE_VCDS="kernel=DIR/kernel_ports.vcd readout=DIR/readout_ports.vcd" \
#   PROFILE_OUT=FILE [PROFILE_SPEF=STAGE.spef] [PROFILE_RC=setRC.tcl] [PROFILE_GLITCH=1] \
#   laypnr -exit r14/power/profile.tcl
#
# It reads the typical library, the stage's database and the flow's constraints in the
# functional mode (SIGNOFF_MODE=func: scan_en held at 0), with the clocks propagated through
# the tree where the stage has one; wires from PROFILE_SPEF (a routed stage's extraction),
# else estimated from placement with the platform's layer values (PROFILE_RC). For each VCD it
# prints and writes to PROFILE_OUT one line:
#   PROFILE <name> <energy nJ> <seconds ns> <power mW> <sequential mW> <combinational mW> <clock mW>
# with report_power_profile's energy and report_power's groups on the activity it leaves; the
# two reports of each VCD are kept beside PROFILE_OUT (.NAME.profile, .NAME.power).
# Glitches are not counted (as in sign-off's power) unless PROFILE_GLITCH=1. Exits 1 on a
# missing input or a report it cannot read.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "profile: FAIL environment variable $name is not set"
        exit 1
    }
    return $::env($name)
}

set odb [need PROFILE_ODB]
set sdc [need PROFILE_SDC]
set lib [need PROFILE_LIB]
set vcds [need PROFILE_VCDS]
set out [need PROFILE_OUT]
set spef [expr {[info exists ::env(PROFILE_SPEF)] ? $::env(PROFILE_SPEF) : ""}]
set glitch [expr {[info exists ::env(PROFILE_GLITCH)] && $::env(PROFILE_GLITCH) eq "1"}]
foreach file [list $odb $sdc $lib] {
    if {![file exists $file]} {
        puts "profile: FAIL missing $file"
        exit 1
    }
}

if {[catch {
    read_liberty $lib
    read_db $odb
    set ::env(SIGNOFF_MODE) func
    read_sdc $sdc
    # a stage with a clock tree is timed through it
    if {[llength [get_cells -quiet clkbuf*]] > 0} {
        set_propagated_clock [all_clocks]
    }
    if {$spef ne ""} {
        read_spef $spef
        set wires "extracted ($spef)"
    } else {
        if {![info exists ::env(PROFILE_RC)] || ![file exists $::env(PROFILE_RC)]} {
            error "no PROFILE_SPEF and no PROFILE_RC to estimate the wires with"
        }
        source $::env(PROFILE_RC)
        estimate_parasitics -placement
        set wires "estimated from placement"
    }

    set report [open $out w]
    puts $report "# report_power_profile of $odb, wires $wires, glitches [expr {$glitch ? {counted} : {not counted}}]"
    puts $report "# name energy_nj seconds_ns power_mw sequential_mw combinational_mw clock_mw"
    foreach item $vcds {
        lassign [split $item =] name vcd
        if {![file exists $vcd]} {
            error "missing VCD $vcd"
        }
        set options [list -input_vcd $vcd -scope dsp_core_tb/dut]
        if {$glitch} {
            lappend options -glitch
        }
        # the reports are written to files (their own > option) and read back
        set file_profile "$out.$name.profile"
        report_power_profile {*}$options > $file_profile
        set handle [open $file_profile]
        set text [read $handle]
        close $handle
        puts $text
        # "Energy: E J in T s: ..."
        if {![regexp {Energy:\s+(\S+) J in (\S+) s} $text -> energy seconds]} {
            error "no energy line in the profile of $vcd"
        }
        # the groups of report_power on the activity that the profile left
        set file_power "$out.$name.power"
        report_power -digits 5 > $file_power
        set handle [open $file_power]
        set groups [read $handle]
        close $handle
        puts $groups
        foreach group {Sequential Combinational Clock} {
            if {![regexp "$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $groups -> watts($group)]} {
                error "no $group line in report_power"
            }
        }
        set line [format "PROFILE %s %.3f %.3f %.3f %.3f %.3f %.3f" $name [expr {$energy * 1e9}] \
            [expr {$seconds * 1e9}] [expr {$energy / $seconds * 1e3}] [expr {$watts(Sequential) * 1e3}] \
            [expr {$watts(Combinational) * 1e3}] [expr {$watts(Clock) * 1e3}]]
        puts $line
        puts $report $line
    }
    close $report
} error]} {
    puts "profile: FAIL $error"
    exit 1
}
