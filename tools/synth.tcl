proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set kit [setting SYNTH_KIT]
set libraries [setting SYNTH_LIBS]
set lefs [setting SYNTH_LEFS]
set out [setting SYNTH_OUT]
set sdc [setting SYNTH_SDC]
set top [setting SYNTH_TOP dsp_core]
set effort [setting SYNTH_EFFORT high]
set threads [setting SYNTH_THREADS 4]
file mkdir $out

set_thread_count $threads

# cells and margins of each kit
switch $kit {
    asap7 {
        # the platform's bars, then flops without a scan twin, latches,
        # scan flops (swapped in after synthesis) and clock gates (instantiated only)
        set barred {
            *x1p*_ASAP7* *xp*_ASAP7*
            DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7*
            DHL*_ASAP7* DLL*_ASAP7*
            SDF*_ASAP7* ICG*_ASAP7*
        }
        set tie_high {TIEHIx1_ASAP7_75t_L H}
        set tie_low {TIELOx1_ASAP7_75t_L L}
        set scan_margin 25
        set loop_margin 60
    }
    ihp {
        # the platform's bars, then latches, three-state drivers,
        # scan flops (swapped in after synthesis) and clock gates (instantiated only)
        set barred {
            sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
            sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
            sg13g2_sdf*
        }
        set tie_high {sg13g2_tiehi L_HI}
        set tie_low {sg13g2_tielo L_LO}
        set scan_margin 0.32
        set loop_margin 0.52
    }
    default {
        error "synth.tcl: unknown kit $kit"
    }
}

# libraries of the slow corner, and the wires of the technology
read_liberty $libraries
set_dont_use $barred
read_lef $lefs
set_tie_cells -high $tie_high -low $tie_low

# sources, in the order of the design file
set sources [setting SYNTH_FILES]

# the sizing trials read a copy of the package with another NREGS
if {[info exists ::env(SYNTH_PACKAGE)] && $::env(SYNTH_PACKAGE) ne ""} {
    set index [lsearch -exact $sources rtl/dsp_pkg.sv]
    if {$index < 0} {
        error "synth.tcl: rtl/dsp_pkg.sv is not among the sources"
    }
    set sources [lreplace $sources $index $index $::env(SYNTH_PACKAGE)]
}

foreach source $sources {
    if {![file exists $source]} {
        error "synth.tcl: source $source is missing"
    }
}
read_rtl -top $top $sources

# registers keep their names and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints; the flow's file sources the sign-off procedures
read_sdc -read_dir /opt/signoff $sdc

# the scan flops that replace the mapped ones after synthesis need more setup
# time; every register input gives up that much of the period here
set_path_margin -setup -to [all_registers -data_pins] $scan_margin

# the two loops are mapped for a shorter cycle than the clock, so that layout
# has room on them. where two margins name a path the more exact one counts,
# so the loop margin holds the scan margin too
if {$top eq "dsp_core"} {
    source tools/loops.tcl
    foreach {loop pattern} $loop_registers {
        foreach cluster {0 1} {
            set registers [loop_cells $pattern $cluster]
            set_path_margin -setup -from $registers -to $registers $loop_margin
        }
    }
}

# clock gates that the text instantiates stay, also those held enabled
set gate_cells [get_cells -hierarchical -filter "ref_name =~ ICG*_ASAP7* || ref_name =~ sg13g2_slgcp*"]
if {[llength $gate_cells] > 0} {
    set_dont_touch $gate_cells
}
puts "synth.tcl: [llength $gate_cells] clock gates held"

synthesize -effort $effort -stages $out/stages

# reports of the mapped netlist, before the scan swap
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells_mapped.txt
report_design_area > $out/area_mapped.txt
report_self_check > $out/self_check.txt

write_netlist $out/dsp_core.mapped.v
write_register_record -flat $out/registers.tsv
