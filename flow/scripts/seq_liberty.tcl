# SEQ Liberty copies

# Swap each stock SEQ file for its copy in SEQ_LIBERTY_DIR
# The copies drop the condition on the clock gates' GCLK arc, as sign-off's do, since OpenSTA
# passes no clock through a gate whose test enable is held at 1 while the condition stands.
proc seq_liberty_copies {lib_files} {
  if {![info exists ::env(SEQ_LIBERTY_DIR)] || $::env(SEQ_LIBERTY_DIR) eq ""} {
    error "seq_liberty: SEQ_LIBERTY_DIR is not set"
  }
  set swapped 0
  set result {}
  foreach lib_file $lib_files {
    set name [regsub {\.gz$} [file tail $lib_file] {}]
    if {[string match asap7sc7p5t_SEQ_* $name]} {
      set lib_file $::env(SEQ_LIBERTY_DIR)/$name
      if {![file readable $lib_file] || [file size $lib_file] == 0} {
        error "seq_liberty: no copy $lib_file (make seq-liberty writes it)"
      }
      incr swapped
    }
    lappend result $lib_file
  }
  if {!$swapped} {
    error "seq_liberty: no SEQ file among $lib_files"
  }
  puts "seq_liberty: $swapped SEQ files read from $::env(SEQ_LIBERTY_DIR)"
  return $result
}
