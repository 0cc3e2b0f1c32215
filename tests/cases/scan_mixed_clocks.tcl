# Bad input for scripts/check_floorplan.tcl: the last core chain and the first AXI4-Lite chain cross
# over at position 200, so two chains mix the registers of both clocks.
# FSE_CASE_INPUT is a placed database, FSE_CASE_OUTPUT the database written for the check.
read_db $::env(FSE_CASE_INPUT)
set block [ord::get_db_block]

# Returns the next scan input behind a net, looking through buffers, or "" at a scan_out port.
proc next_scan_input { net } {
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SI" } {
        return $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if { [string match "scan_out*" [$bterm getName]] } {
        return ""
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  error "no scan input or scan_out behind a net"
}

proc chain_inputs { block chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inputs {}
  while { [set scan_input [next_scan_input $net]] ne "" } {
    lappend inputs $scan_input
    set net [[[$scan_input getInst] findITerm QN] getNet]
  }
  return $inputs
}

# CHAIN OF EACH CLOCK
# The stitcher numbers the AXI4-Lite chains after the core ones, and how many there are follows the
# register count, so a chain's clock is read from its first register.
set core_chain ""
set axil_chain ""
for { set chain 0 } { $chain < 16 } { incr chain } {
  set name [[[lindex [chain_inputs $block $chain] 0] getInst] getName]
  if { [string match "u_axil.*" $name] } {
    if { $axil_chain eq "" } {
      set axil_chain $chain
    }
  } else {
    set core_chain $chain
  }
}
if { $core_chain eq "" || $axil_chain eq "" } {
  error "no core chain or no AXI4-Lite chain to cross"
}

# CROSSED BETWEEN CLOCKS
set first [lindex [chain_inputs $block $core_chain] 200]
set second [lindex [chain_inputs $block $axil_chain] 200]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

write_db $::env(FSE_CASE_OUTPUT)
