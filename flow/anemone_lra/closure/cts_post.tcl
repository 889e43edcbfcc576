# Repair on the built tree of anemone_lra

# Join the trunk to the clock port again
set block [ord::get_db_block]
set held [$block findNet clock_trunk_held]
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$held getITerms] {
  set cell [get_cells [[$iterm getInst] getName]]
  unset_dont_touch $cell
  $iterm disconnect
  $iterm connect $clock_net
  set_dont_touch $cell
}
odb::dbNet_destroy $held

# Clock the dispatch word early
source $::env(PROJECT_ROOT)/flow/anemone_lra/closure/cts_early.tcl

source $::env(FLOW_COMMON)/closure/cts_post.tcl
