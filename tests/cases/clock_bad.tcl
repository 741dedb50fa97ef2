# ---------------------------------------------------------------------------
# clock_bad.tcl   Routed design spoiled against the clock limits
# ---------------------------------------------------------------------------
# Sourced by the clock report after it reads the routed DEF. One replay
# SRAM is clocked straight from the clk port, ahead of the trunk and the
# tree, so the skew over the clk sinks must fail.
set block [ord::get_db_block]
set clk_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $clk_net
    break
  }
}
