# Hand-off SDC of one mode, with every value resolved on the final layout
read_db $::env(VIEW_DB)
define_corners {*}$::env(VIEW_CORNERS)
foreach corner $::env(VIEW_CORNERS) {
  foreach library $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
foreach corner $::env(VIEW_CORNERS) {
  read_spef -corner $corner $::env(VIEW_OUT)/landfall_mpl_$corner.spef
}

# Port budgets resolve to a register's clock pin, the one nearest the mean
# arrival at every corner, which the chip finds in the final netlist.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set handoff $::env(VIEW_OUT)/landfall_mpl_$::env(VIEW_MODE).sdc
write_sdc -no_timestamp $handoff.body

# Reasons
# write_sdc keeps no comments, so the notes of the block's own SDC files go
# ahead of the constraints, in the order in which they are read.
proc sdc_notes {path} {
  set notes {}
  set block {}
  set file [open $path]
  set lines [lrange [split [read $file] "\n"] 1 end]
  close $file
  foreach line [concat $lines {{}}] {
    if {[string match "#*" $line]} {
      lappend block $line
      continue
    }
    if {[llength $block] > 1} {
      lappend notes {*}$block "#"
    }
    set block {}
    if {[regexp {^\s*source\s+(\S+)} $line -> inner] && [file pathtype $inner] eq "relative"} {
      lappend notes {*}[sdc_notes $inner]
    }
  }
  return $notes
}

set out [open $handoff w]
puts $out "# Written by make $::env(VIEW_TARGET)"
puts $out "# landfall_mpl, mode $::env(VIEW_MODE), for the final netlist with its SPEF"
puts $out "#"
puts $out "# Port delays count from the clock pin that -reference_pin names, the"
puts $out "# register nearest the mean clock arrival at every corner."
puts $out "#"
puts $out "# Notes from the block's own constraints"
foreach line [sdc_notes $::env(VIEW_SDC)] {
  puts $out $line
}
set body [open $handoff.body]
fcopy $body $out
close $body
close $out
file delete $handoff.body
