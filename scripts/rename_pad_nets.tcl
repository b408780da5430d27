# ============================================================================
# rename_pad_nets.tcl : clock delay cell nets renamed in a database
# ============================================================================

# Gives the nets of the leaf trim's delay cells the names that flow/cts_post.tcl
# now gives them (clock_pad_net_N for the output of clock_pad_N), for a
# database built before that change. Only names change. Environment:
# RENAME_IN, RENAME_OUT.

read_db $::env(RENAME_IN)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {![regexp {^clock_pad_(\d+)$} [$inst getName] -> index]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getName] ne [$inst getName]} continue
  if {[$block findNet clock_pad_net_$index] ne "NULL"} {
    utl::error FLW 913 "clock_pad_net_$index exists already"
  }
  $net rename clock_pad_net_$index
  incr renamed
}
utl::info FLW 914 "renamed $renamed clock delay cell nets"
write_db $::env(RENAME_OUT)
