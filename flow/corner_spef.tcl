# RC CORNER OF A VIEW
# The rules file holds one nominal RC model. The sign-off times the slow corner at maximum RC and the
# fast corner at minimum RC: its extracted SPEFs at those corners carry capacitance units of 1.12 and
# 0.88 pF with resistance unchanged. A view's SPEF ($spef_file, extracted at $corner) is scaled the
# same way and read back, so that the level above reads its paths as the sign-off times them.
set c_unit [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set in [open $spef_file r]
set text [read $in]
close $in
if { [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $c_unit PF" text] != 1 } {
  error "views: no '*C_UNIT 1 PF' line in $spef_file"
}
set out [open $spef_file w]
puts -nonewline $out $text
close $out
puts "views: [file tail $spef_file] at a capacitance unit of $c_unit pF"
read_spef $spef_file
