# Dump of the dont_touch flag of chosen instances of a layout database, for
# checks/spare_cells.py (a DEF does not carry the flag). Run by the tool that wrote the
# database (the project's LAYOUT_RUN, tools/layout.mk), since laypnr and openroad cannot
# read each other's databases:
#
#   ODB=build/asap7_r13/eco/dsp_core.odb OUT=FILE [PATTERN='spare_*'] laypnr -exit r13/checks/dont_touch_dump.tcl
#
# OUT gets a header line, one line per instance whose name matches PATTERN (a glob):
#   inst <name> <master> <dont_touch 0|1>
# and a closing line 'end <count>' so that a cut-short file is seen as such.

proc dump_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "dont_touch_dump: $name is not given"
  }
  return $default
}

set odb_file [dump_setting ODB]
set out_file [dump_setting OUT]
set pattern [dump_setting PATTERN {spare_*}]

if {![file exists $odb_file]} {
  error "dont_touch_dump: no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  error "dont_touch_dump: $odb_file holds no block"
}

# the file is written under a temporary name and moved into place at the end, so that a
# failed run leaves no file that looks whole
set channel [open $out_file.part w]
puts $channel "# dont_touch of instances matching $pattern in $odb_file, written by r13/checks/dont_touch_dump.tcl"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $pattern $name]} {
    continue
  }
  set flag [expr {[$inst isDoNotTouch] ? 1 : 0}]
  puts $channel "inst $name [[$inst getMaster] getName] $flag"
  incr count
}
puts $channel "end $count"
close $channel
file rename -force $out_file.part $out_file
puts "dont_touch_dump: $count instances matching $pattern written to $out_file"
