# CORNER PARASITICS
# The kit's extraction rules are nominal. Sign-off takes 1.12 times the wire
# capacitance at the slow corner and 0.88 times at the fast one, so each
# corner gets its own SPEF, written with that factor in its capacitance unit,
# and read back into the session.
proc write_corner_spef {path corner} {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $path.raw
  set channel [open $path.raw]
  set text [read $channel]
  close $channel
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "no capacitance unit line in the extracted SPEF"
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  file delete $path.raw
  read_spef $path
}
