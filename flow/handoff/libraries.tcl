# OpenSTA stops the clock at an ICG whose SE is held at 1, as test_mode does
# in shift mode, because of the when condition on the cell's clock arc, and
# about 10,000 registers behind the clock gates would go untimed. The
# sequential libraries are therefore read from copies in the work folder
# without that condition. The functional mode's timing is the same either way.
proc ungated_copy {file} {
  set name [file tail $file]
  if {[file extension $name] eq ".gz"} {
    set name [file rootname $name]
  }
  set copy $::env(LPC_HANDOFF_WORK)/liberty/$name
  if {[file exists $copy]} {
    return $copy
  }
  set text [expr {[file extension $file] eq ".gz" ? [exec zcat $file] : [exec cat $file]}]
  set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {!$count} {
    error "no ICG clock condition in $file"
  }
  file mkdir [file dirname $copy]
  set out [open $copy.part w]
  puts -nonewline $out $text
  close $out
  file rename -force $copy.part $copy
  return $copy
}

# Liberty files of a corner (SS, TT or FF) with the macros' views, into a
# scene of the same name when one is given.
proc read_corner {corner {scene ""}} {
  set views {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
  foreach file [concat $::env([dict get $views $corner]) $::env(ADDITIONAL_LIBS)] {
    if {[string match *_SEQ_* [file tail $file]]} {
      set file [ungated_copy $file]
    }
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}
