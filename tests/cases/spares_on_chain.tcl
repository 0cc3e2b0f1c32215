# Bad input for scripts/check_spares.tcl and scripts/scan_shift.sh: one spare flop is spliced into
# scan chain 0 ahead of its first flop.
# FSE_CASE_INPUT is a placed database, FSE_CASE_OUTPUT the database written for the check.
read_db $::env(FSE_CASE_INPUT)
set block [ord::get_db_block]

set spare [$block findInst spare_0_flop_0]
if { $spare eq "NULL" } {
  error "no spare_0_flop_0 in $::env(FSE_CASE_INPUT)"
}
# The port may be buffered, so the first scan input is looked for behind buffers.
set pending [list [[$block findBTerm "scan_in\[0\]"] getNet]]
set first ""
while { $first eq "" && [llength $pending] > 0 } {
  set pending [lassign $pending chain_net]
  foreach iterm [$chain_net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" } {
      set first $iterm
      break
    }
    if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
if { $first eq "" } {
  error "no scan input found behind scan_in\[0\]"
}

set spare_input [$spare findITerm SI]
[$spare_input getNet] setDoNotTouch 0
$spare_input disconnect
$spare_input connect $chain_net
set spliced [odb::dbNet_create $block spare_case_chain]
[$spare findITerm QN] connect $spliced
$first disconnect
$first connect $spliced
puts "spliced [$spare getName] ahead of [[$first getInst] getName] on chain 0"
write_db $::env(FSE_CASE_OUTPUT)
