# Cell mirroring session

# Mirror and list every instance
read_db $::env(MIRROR_DB)
optimize_mirroring
set stream [open $::env(MIRROR_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $stream [list [$inst getName] [$inst getOrient] {*}[$inst getLocation]]
}
close $stream
