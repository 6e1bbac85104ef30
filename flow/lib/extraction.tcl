# Extraction of routed wires for the timer, as sign-off extracts and reads them.
#
# Sign-off extracts with OpenROAD's openrcx, in its own openroad session, from a
# database that it reads from our DEF, with the kit's rules and cut resistances, and
# reads the SPEF before its constraints. laypnr's extract_parasitics is an engine of its
# own: on the same layout and rules it splits capacitance between ground and coupling
# otherwise (on IHP 41% of the capacitance as ground against openrcx's 61%, on ASAP7
# 72% against 43%), and nets differ by -6% to +18% on the worst IHP path. The flow read
# setup 57 ps better than sign-off on the IHP ECO layout and 22 ps worse on ASAP7's
# (runs/correlation.rst). The flow therefore writes the layout as DEF, runs openrcx on
# it in openroad (which cannot read laypnr's database), reads the SPEF back into
# laypnr's timer and then the constraints again.
#
# The caller sources this file after flow/lib/load.tcl; kit settings come from $kit.

# capacitance of the extracted wires at each corner, as a factor on the extraction, by
# kit, as sign-off scales its parasitic corners: IHP's slow corner takes the maximum and
# its fast corner the minimum of its rules (about 11% from nominal); ASAP7 has one set of
# rules for all corners. The final and ECO stages both read them
set extraction_capacitance_scale {
  ihp {slow 1.12 fast 0.88}
  asap7 {slow 1.0 fast 1.0}
}

# the extractor: openroad on PATH unless EXTRACTOR names another
proc extractor_command {} {
  return [flow_setting EXTRACTOR openroad]
}

# resistance of each cut layer of the technology
proc cut_resistances {} {
  set resistances [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      dict set resistances [$layer getName] [$layer getResistance]
    }
  }
  return $resistances
}

# cut layers take the technology LEF's resistance where it gives one: on IHP the
# platform's wire values set the database's cuts ten times below the LEF's (2 ohms
# against 20 for Via1 to Via4), which the extraction would otherwise take. Where the
# LEF gives none (ASAP7), the platform's wire values stand
proc restore_cut_resistances {resistances} {
  set tech [ord::get_db_tech]
  dict for {name ohms} $resistances {
    if {$ohms > 0} {
      [$tech findLayer $name] setResistance $ohms
    }
  }
}

# the openroad script that extracts one DEF: the kit's LEF, the DEF, the cut
# resistances that the database holds now, the kit's rules, model 0
proc extraction_script {def spef cuts} {
  global kit
  set lines {}
  lappend lines "read_lef {$kit(tech_lef)}"
  foreach lef $kit(cell_lefs) {
    lappend lines "read_lef {$lef}"
  }
  lappend lines "read_def {$def}"
  lappend lines "set tech \[ord::get_db_tech\]"
  dict for {name ohms} $cuts {
    lappend lines "\[\$tech findLayer {$name}\] setResistance $ohms"
  }
  lappend lines "define_process_corner -ext_model_index 0 X"
  lappend lines "extract_parasitics -ext_model_file {$kit(rcx_rules)}"
  lappend lines "write_spef {$spef}"
  return [join $lines \n]\n
}

# extraction of the routed layout into one SPEF at the capacitance of the rules. The
# layout is written as DEF beside the SPEF, so write the database first where the
# router's patches must be kept (save_stage)
proc extract_routed_wires {spef} {
  set spef [file normalize $spef]
  set base [file rootname $spef]
  set def $base.extract.def
  set script $base.extract.tcl
  set log $base.extract.log
  write_def $def
  set channel [open $script w]
  puts -nonewline $channel [extraction_script $def $spef [cut_resistances]]
  close $channel
  file delete -force $spef
  if {[catch {exec [extractor_command] -no_splash -no_init -threads 1 -exit $script > $log 2>@1} message]} {
    error "extraction: the extractor failed on $def ($message), see $log"
  }
  set channel [open $log r]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\[ERROR[^\n]*} $text fault] || ![file exists $spef]} {
    error "extraction: no parasitics from $def, see $log"
  }
  if {![regexp {Extract (\d+) nets} $text -> nets]} {
    error "extraction: the extractor reports no extracted nets, see $log"
  }
  file delete $def
  puts "extraction: $nets nets by openrcx into $spef"
}

# the constraints read again once the extracted wires are in: port delays count from the
# register nearest the clocks' mean arrival (at_mean_arrival), which the SDC picks when it
# is read. Sign-off reads its SPEF before the SDC; read before the wires, the flow's pick
# read port hold paths up to 8 ps better than sign-off (runs/correlation.rst). The wire
# values of read_timing_setup reset the database's cuts, which are kept as they were
proc read_constraints_on_wires {} {
  set cuts [cut_resistances]
  read_timing_setup [flow_setting SDC] 1
  restore_cut_resistances $cuts
}

# extraction of the routed wires, read by the timer at each corner, then the constraints
# again. The kit has one set of rules; each corner's file is that extraction with its
# capacitance unit scaled by the corner's factor ($scales: corner factor ...), as
# sign-off's parasitic corners are
proc read_extracted_wires {file scales} {
  extract_routed_wires $file
  set channel [open $file r]
  set text [read $channel]
  close $channel
  foreach {corner scale} $scales {
    set corner_file [file rootname $file]_$corner.spef
    set corner_text $text
    if {[regsub {\*C_UNIT 1 PF} $corner_text "*C_UNIT $scale PF" corner_text] != 1} {
      error "extraction: no capacitance unit of 1 PF in $file"
    }
    set channel [open $corner_file w]
    puts -nonewline $channel $corner_text
    close $channel
    read_spef -corner $corner $corner_file
  }
  read_constraints_on_wires
}
