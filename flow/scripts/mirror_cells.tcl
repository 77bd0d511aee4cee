# Cell mirroring

# Mirror cells in a session of their own
# optimize_mirroring breaks ties by the order of its objects in memory. After the threaded steps of a
# stage that order changes from run to run, and runs R21 and R22 parted here, so the mirroring runs
# in a fresh session that only reads the database, and its cell orientations are copied back.
proc mirror_cells {} {
  set block [ord::get_db_block]
  set ::env(MIRROR_DB) $::env(RESULTS_DIR)/mirror_input.odb
  set ::env(MIRROR_LIST) $::env(RESULTS_DIR)/mirror_cells.txt
  file delete $::env(MIRROR_LIST)
  write_db $::env(MIRROR_DB)
  puts [exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 1 \
    $::env(REPO_DIR)/flow/scripts/mirror_session.tcl 2>@1]

  # Copy orientations back
  set stream [open $::env(MIRROR_LIST)]
  set moved 0
  set total 0
  while {[gets $stream line] >= 0} {
    lassign $line name orient x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "mirror_cells: no instance $name"
    }
    incr total
    if {[$inst getOrient] ne $orient || [$inst getLocation] ne [list $x $y]} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr moved
    }
  }
  close $stream
  if {$total != [llength [$block getInsts]]} {
    error "mirror_cells: $total of [llength [$block getInsts]] instances listed"
  }
  file delete $::env(MIRROR_DB) $::env(MIRROR_LIST)
  puts "mirror_cells: $moved instances mirrored"
}
