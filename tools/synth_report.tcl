proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth_report.tcl: $name is not set"
    }
    return $default
}

set libraries [setting SYNTH_LIBS]
set lefs [setting SYNTH_LEFS]
set out [setting SYNTH_OUT]
set sdc [setting SYNTH_SDC]
set top [setting SYNTH_TOP dsp_core]
set_thread_count [setting SYNTH_THREADS 4]

# libraries of the slow corner, and the wires of the technology
read_liberty $libraries
read_lef $lefs
read_rtl -top $top $out/dsp_core.v
link_design -as_written $top
read_sdc -read_dir /opt/signoff $sdc

# scan_en now reaches every scan flop on one net; layout gives it a buffer
# tree, so here it counts as ideal
set_ideal_network [get_ports scan_en]

# counts, area and the latest paths
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt

# an inverter counts as a buffer where it follows another inverter,
# or where every load that it drives is an inverter
proc inverter_as_buffer {cell} {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin [get_pins -of_objects [$input net] -filter "direction == output"] {
        if {[get_property [$pin instance] is_inverter]} {
            return 1
        }
    }
    set loads [get_pins -of_objects [$output net] -filter "direction == input"]
    if {[llength $loads] == 0} {
        return 0
    }
    foreach pin $loads {
        if {![get_property [$pin instance] is_inverter]} {
            return 0
        }
    }
    return 1
}

# cell classes
set classes {logic buffer inverter_as_buffer tie register clock_gate}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {^(TIE|sg13g2_tie)} $name]} {
        set class tie
    } elseif {[regexp {^(ICG|sg13g2_slgcp|sg13g2_lgcp)} $name]} {
        set class clock_gate
    } elseif {[regexp {^(SDF|DFF|sg13g2_sdf|sg13g2_dfr)} $name]} {
        set class register
    } elseif {[get_property $cell is_buffer]} {
        set class buffer
    } elseif {[get_property $cell is_inverter] && [inverter_as_buffer $cell]} {
        set class inverter_as_buffer
    } else {
        set class logic
    }
    incr count($class)
    set area($class) [expr {$area($class) + [get_property $cell area]}]
}

# logic cells: all but buffers, inverters used as buffers and ties
set all_cells 0
set all_area 0.0
foreach class $classes {
    incr all_cells $count($class)
    set all_area [expr {$all_area + $area($class)}]
}
set logic_cells [expr {$all_cells - $count(buffer) - $count(inverter_as_buffer) - $count(tie)}]
set channel [open $out/counts.txt w]
puts $channel "all_cells $all_cells"
puts $channel "logic_cells $logic_cells"
foreach class $classes {
    puts $channel [format "%s %d %.3f" $class $count($class) $area($class)]
}
puts $channel [format "area_um2 %.3f" $all_area]
close $channel
report_wns -digits 1 > $out/timing_scan.txt
report_tns -digits 1 >> $out/timing_scan.txt
report_checks -path_count 40 -format end > $out/endpoints_scan.txt
report_checks -path_count 10 > $out/paths_scan.txt

# the two single-cycle loops of each cluster
if {$top eq "dsp_core"} {
    source tools/loops.tcl
    set channel [open $out/loops.txt w]
    foreach {loop pattern} $loop_registers {
        foreach cluster {0 1} {
            set registers [loop_cells $pattern $cluster]
            set report $out/loop_${loop}_cl$cluster.txt
            report_checks -from $registers -to $registers -path_count 4 > $report
            set reader [open $report]
            set text [read $reader]
            close $reader
            if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
                error "synth_report.tcl: no slack in $report"
            }
            puts $channel [format "%s cluster %d registers %d slack %s" $loop $cluster [llength $registers] $slack]
        }
    }
    close $channel
}
