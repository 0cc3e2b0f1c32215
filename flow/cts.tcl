set out_dir $::env(FSE_OUT)
set flow_dir [file dirname [file normalize [info script]]]
set corner_list {WC BC}
source $flow_dir/corners.tcl

read_db $out_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Shift paths stay timed in the flow, so that hold repair covers the chains.
set ::scan_enable_free 1
read_sdc $::env(FSE_SDC)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set dont_use_cells [expr { [info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" }]
set_dont_use $dont_use_cells
set first_vt [string index [lindex $vt_list 0] 0]

source $flow_dir/summary.tcl
set summary_file [open $out_dir/cts_summary.txt w]

# Spare cells and their ties are counted apart from the design's instances.
proc spare_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] } {
      incr count
    }
  }
  return $count
}
summary "instances, placed         %8d" [expr { [instance_count] - [spare_count] }]
summary "spare cells and ties      %8d" [spare_count]

# SRAM CLOCK GATES OFF THE TREE
# The tree builder would put the eleven SRAMs on a macro tree of their own, clocked well ahead
# of their registers. Each SRAM is clocked through a gate of its own, and the gate's clock pin
# is taken off the clock net here and hung on a leaf of the register tree once it is built.
proc leaf_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return {}
}

set sram_clock {}
set sram_gates {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  if { $net eq "NULL" } {
    error "SRAM [$inst getName] has no clock net"
  }
  set gate [leaf_driver $net]
  if { $gate eq "" || ![string match ICG* [[$gate getMaster] getName]] } {
    error "SRAM [$inst getName] is not clocked through a clock gate"
  }
  if { [llength [$net getITerms]] != 2 } {
    error "the clock gate of SRAM [$inst getName] drives more than the SRAM"
  }
  set gate_clock [$gate findITerm CLK]
  lappend sram_clock [list $inst [[$gate_clock getNet] getName] $gate]
  lappend sram_gates [$gate getName]
  $gate_clock disconnect
}
if { [llength $sram_clock] != 11 } {
  error "found [llength $sram_clock] SRAM clock pins, expected 11"
}

# SPARE FLOPS OFF THE TREE
# As sinks of the builder, the spare flops gave the tree a fourth level and 387 ps of insertion at
# SS (349 ps without them). They are taken off the clock net here and hung on the nearest register
# leaf once the tree is built, so they cost no stage and never sit behind a gate.
set spare_flops {}
foreach inst [$block getInsts] {
  if { [string match spare_*_flop_* [$inst getName]] } {
    set iterm [$inst findITerm CLK]
    if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk" } {
      error "spare flop [$inst getName] is not on clk"
    }
    $iterm disconnect
    lappend spare_flops $inst
  }
}

# CLOCK GATE COPIES BY LOCATION
# A context bank's registers spread over half the die, and the builder grew four buffer levels
# below each gate. Each gate (the divider aside, since axil_clk is defined on its output) is
# copied once for every group of at most 16 of its registers, split by location, and the copy
# is placed among them. The copies keep the enable and test enable of their original, so the
# function is unchanged. The builder's tree below each copy is removed after the tree, so the
# copy drives its registers directly and stands where a leaf buffer would.
proc split_by_location { members limit { extent 0 } } {
  if { [llength $members] <= 1 } {
    return [list $members]
  }
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set reach [expr { [llength $members] < 6 ? 2 * $extent : $extent }]
  if { [llength $members] <= $limit && ($extent == 0 || $width + $height <= $reach) } {
    return [list $members]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $members]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_by_location [lrange $sorted 0 [expr { $half - 1 }]] $limit $extent] \
    [split_by_location [lrange $sorted $half end] $limit $extent]]
}

set gate_copies {}
set divider_gate {}
set copy_index 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  if { [string match *clk_div* [$inst getName]] } {
    lappend divider_gate $inst
    continue
  }
  if { [lsearch -exact $sram_gates [$inst getName]] >= 0 } {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set members {}
  foreach iterm [$gated_net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { ![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      error "clock gate [$inst getName] drives [[$iterm getInst] getName], which is not a register"
    }
    lassign [$iterm getAvgXY] found x y
    lappend members [list $iterm $x $y]
  }
  # Groups of six or more also stop at 40 um of width plus height, smaller ones at 80 um. Run 7's
  # copies spanned up to 119 um, and the registers at the far end of the widest were the latest
  # sinks and had the worst clock slew. Run 9 split groups of any size at 40 um, and its copies of
  # one and two registers were the earliest and the latest sinks after routing. In a trial of
  # release 1.3's RTL a copy of three registers spanned about 100 um and its far register came
  # 403 ps after the clock at SS, 50 ps after any other.
  set groups [split_by_location $members 16 [expr { 40 * $dbu }]]
  foreach group [lrange $groups 1 end] {
    set count [llength $group]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_$copy_index]
    set copy_net [odb::dbNet_create $block [$gated_net getName]_copy_$copy_index]
    $copy_net setSigType CLOCK
    foreach terminal {CLK ENA SE} {
      [$copy findITerm $terminal] connect [[$inst findITerm $terminal] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    set x 0
    set y 0
    foreach member $group {
      lassign $member iterm member_x member_y
      $iterm disconnect
      $iterm connect $copy_net
      incr x $member_x
      incr y $member_y
    }
    $copy setLocation [expr { $x / $count }] [expr { $y / $count }]
    $copy setPlacementStatus PLACED
    lappend gate_copies $copy
    incr copy_index
  }
  set group [lindex $groups 0]
  set x 0
  set y 0
  foreach member $group {
    incr x [lindex $member 1]
    incr y [lindex $member 2]
  }
  $inst setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
  lappend gate_copies $inst
}
# Copies of 24 registers on an ICGx8DC and of 9 to 16 on an ICGx4 gave clock pins up to 78 ps
# of slew at TT, over the 60 ps limit, so groups stop at 16 and every copy over 8 loads gets
# the ICGx8DC.
foreach copy $gate_copies {
  set loads [expr { [llength [[[$copy findITerm GCLK] getNet] getITerms]] - 1 }]
  if { $loads > 8 } {
    $copy swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_$first_vt]
  } elseif { $loads > 3 } {
    $copy swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$first_vt]
  }
}
if { [llength $divider_gate] != 1 } {
  error "found [llength $divider_gate] clock gates in the divider, expected 1"
}
summary "clock gates, with copies  %8d" [llength $gate_copies]

# ROOT BUFFER AT THE PIN
# The port's driver cannot carry the 190 um to the centre of the sinks, so a root buffer is
# placed beside the pin and the builder's own root is fed from it.
set clock_net [$block findNet clk]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_$first_vt] clk_pin_root]
set pin_root_net [odb::dbNet_create $block clk_pin_root_net]
$pin_root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set terminal [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $terminal] connect $pin_root_net
}
[$pin_root findITerm A] connect $clock_net
[$pin_root findITerm Y] connect $pin_root_net
$pin_root setLocation [expr { [$pin_box xMin] + 2 * $dbu }] [expr { [$pin_box yMax] + 3 * $dbu }]
$pin_root setPlacementStatus PLACED

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_$first_vt \
  -buf_list BUFx12_ASAP7_75t_$first_vt \
  -sink_clustering_enable \
  -repair_clock_nets
report_cts -out_file $out_dir/cts_tree.txt

# DELAY PADDING OFF
# The builder balances the clock-gate tree against the register tree with chains of delay
# buffers in front of the gates, which made the gated branches later still (16 of them put
# 400 ps ahead of the divider). They are removed, by name, so that an empty list never reaches
# remove_buffers, which would then strip every buffer.
set padding {}
foreach inst [$block getInsts] {
  if { [string match delaybuf_* [$inst getName]] } {
    lappend padding [$inst getName]
  }
}
summary "delay buffers removed     %8d" [llength $padding]
if { [llength $padding] > 0 } {
  remove_buffers {*}$padding
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM's clock gate stands beside its clock pin, fed from the net above the nearest
# leaf that clocks registers on the same clock net, so it passes as many stages as a register.
# Its size is chosen once the tree is legal. In run 7 the SRAMs more than 20 um from that leaf
# were fed one level higher through a BUFx24 halfway along the wire, and the trie banks came out
# as the earliest sinks after routing (5 ps ahead of the earliest register). Register clock gates
# end the search, so an SRAM never hangs behind one.
proc is_tree_buffer { inst } {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc leaf_nets { root } {
  set leaves {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_tree_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] } {
        incr clocks_registers
      }
    }
    if { $clocks_registers > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

# TRUNK REPEATERS
# The builder roots the tree at the centre of the sinks, about 190 um from the pin, and its
# repair put one small buffer on that wire. The wire buffers are replaced by BUFx24 repeaters
# spaced about 120 um apart on the way from the pin root to the builder's roots.
set trunk_net $pin_root_net
set wire_buffers 0
while { 1 } {
  set loads {}
  foreach iterm [$trunk_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] != 1 || ![string match wire* [[lindex $loads 0] getName]] } {
    break
  }
  set buffer [lindex $loads 0]
  set output [[$buffer findITerm Y] getNet]
  foreach load [$output getITerms] {
    if { [$load isInputSignal] } {
      $load disconnect
      $load connect $trunk_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr wire_buffers
}
set trunk_loads {}
set x 0
set y 0
foreach iterm [$trunk_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend trunk_loads $iterm
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
}
set end_x [expr { $x / [llength $trunk_loads] }]
set end_y [expr { $y / [llength $trunk_loads] }]
lassign [$pin_root getLocation] start_x start_y
set trunk_length [expr { abs($end_x - $start_x) + abs($end_y - $start_y) }]
set repeaters [expr { int($trunk_length / (120.0 * $dbu)) }]
set drive_net $pin_root_net
for { set index 1 } { $index <= $repeaters } { incr index } {
  set fraction [expr { double($index) / ($repeaters + 1) }]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_$first_vt] clk_trunk_$index]
  set repeater_net [odb::dbNet_create $block clk_trunk_net_$index]
  $repeater_net setSigType CLOCK
  [$repeater findITerm A] connect $drive_net
  [$repeater findITerm Y] connect $repeater_net
  $repeater setLocation [expr { round($start_x + $fraction * ($end_x - $start_x)) }] \
    [expr { round($start_y + $fraction * ($end_y - $start_y)) }]
  $repeater setPlacementStatus PLACED
  set drive_net $repeater_net
}
foreach iterm $trunk_loads {
  set inst [$iterm getInst]
  set terminal [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $terminal] connect $drive_net
}
# The divider's gate stands near the pin and is fed from the trunk repeater, not from a leaf
# of the tree at the centre, which had put axil_clk 130 ps over its limit. Fed from the pin
# root instead, axil_clk led core_clk by 80 to 170 ps at SS.
set divider_clock [$divider_gate findITerm CLK]
$divider_clock disconnect
$divider_clock connect $drive_net

summary "trunk %.0f um, wire buffers removed %d, repeaters %d" [expr { $trunk_length / double($dbu) }] $wire_buffers $repeaters

# NO TREE BELOW THE COPIES
# The buffers are taken out in odb, top down, because remove_buffers does not find instance
# names that hold escaped brackets. Dummy loads below the copies go as well.
set below_copies 0
foreach copy $gate_copies {
  set copy_net [[$copy findITerm GCLK] getNet]
  set pending [list $copy_net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![is_tree_buffer $inst] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        foreach load [$output getITerms] {
          if { [$load isInputSignal] } {
            $load disconnect
            $load connect $copy_net
          }
        }
      }
      lappend pending $copy_net
      odb::dbInst_destroy $inst
      if { $output ne "NULL" } {
        odb::dbNet_destroy $output
      }
      incr below_copies
      break
    }
  }
}
summary "cells removed below the copies %8d" $below_copies

# GATE COPIES ON THE REGISTER TREE
# The builder put the gate copies on a tree of their own beside the register tree, and its wide
# last levels left gated registers up to 70 ps behind free ones. That tree is removed, and the
# copies hang on the register tree below.
set register_root {}
set gate_tree_roots {}
foreach iterm [$drive_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { [string match clkbuf_regs_* [$inst getName]] } {
    set register_root $inst
  } elseif { [is_tree_buffer $inst] } {
    lappend gate_tree_roots $inst
  }
}
if { $register_root eq "" || [llength $gate_tree_roots] == 0 } {
  error "trunk end has no register tree root or no gate tree root"
}

set rehung_gates {}
set gate_tree_cells 0
set pending $gate_tree_roots
while { [llength $pending] > 0 } {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set output [[$inst findITerm Y] getNet]
  if { $output ne "NULL" } {
    foreach load [$output getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set load_inst [$load getInst]
      if { [string match ICG* [[$load_inst getMaster] getName]] } {
        $load disconnect
        lappend rehung_gates $load_inst
      } elseif { [is_tree_buffer $load_inst] } {
        lappend pending $load_inst
      } else {
        error "gate tree drives [$load_inst getName], which is neither a buffer nor a clock gate"
      }
    }
  }
  odb::dbInst_destroy $inst
  if { $output ne "NULL" } {
    odb::dbNet_destroy $output
  }
  incr gate_tree_cells
}
summary "gate tree cells removed   %8d" $gate_tree_cells

# The builder's register root only repeats its H-tree root beside it, and that root repeats the
# trunk once more. Both go, so the trunk repeater drives the first-level buffers.
proc splice_out { inst drive_net } {
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach load [$output getITerms] {
    if { [$load isInputSignal] } {
      $load disconnect
      $load connect $drive_net
      lappend loads [$load getInst]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $loads
}
set spliced 0
foreach tree_root [splice_out $register_root $drive_net] {
  if { [is_tree_buffer $tree_root] } {
    splice_out $tree_root $drive_net
    incr spliced
  }
}
if { $spliced != 1 } {
  error "expected one H-tree root below the register root, found $spliced"
}

# LONE REGISTERS ON UPPER LEVELS
# The builder can hang a register straight on a buffer above the leaves. In run 23 it put
# u_fst.s1_key[39] and u_assembler.malformed_event on two level-4 buffers. Such a buffer then
# passes for a leaf: the level split below skips it, and gates and spares are hung on its net,
# which left two level-4 nets with 52 and 90 loads and registers up to 250 ps late at the tree
# stage. Each such register gets a leaf buffer of its own beside it, so that every net above the
# leaves drives buffers alone.
set lone_leaves 0
set pending [list $drive_net]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_tree_buffer $inst] } {
      if { ![string match clkload* [$inst getName]] } {
        incr buffers
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend pending $output
        }
      }
    } elseif { [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] } {
      lappend registers $iterm
    }
  }
  if { $buffers == 0 } {
    continue
  }
  foreach iterm $registers {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_$first_vt] clk_lone_leaf_$lone_leaves]
    set leaf_net [odb::dbNet_create $block clk_lone_leaf_net_$lone_leaves]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    $iterm disconnect
    $iterm connect $leaf_net
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    incr lone_leaves
  }
}
summary "registers above the leaves given a leaf buffer %d" $lone_leaves

# GATE COPIES AS LEAVES
# A gate copy drives its registers as a leaf buffer drives its own, so it hangs on the net that
# feeds the nearest register leaf buffer, and a gated register passes as many stages as a free
# one. The nets above the leaves are then split, deepest level first: a tree buffer with more
# than 10 loads gets siblings on its input net, each taking the loads on its side, so the level
# above carries the new siblings in turn. Every buffer then stands at the centre of its loads.
# BUFx24 taps with drivers of their own in place of this left gated registers 90 ps behind free
# ones (run 6), and fanouts of 6 and 8 or a split by extent gave more insertion than 10.
set level_fanout 10
set leaf_buffers {}
foreach net [leaf_nets $drive_net] {
  set leaf [leaf_driver $net]
  if { $leaf ne "" && [is_tree_buffer $leaf] && ![string match clkload* [$leaf getName]] } {
    lappend leaf_buffers $leaf
  }
}
if { [llength $leaf_buffers] == 0 } {
  error "no register leaf buffers found"
}
foreach gate $rehung_gates {
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  set best {}
  set best_distance 0
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
}

# Depth of every tree buffer above the leaves, counted from the trunk end.
proc loads_of { inst } {
  set loads {}
  set output [[$inst findITerm Y] getNet]
  if { $output eq "NULL" } {
    return {}
  }
  foreach load [$output getITerms] {
    if { [$load isInputSignal] } {
      lappend loads $load
    }
  }
  return $loads
}
proc is_upper_buffer { inst } {
  if { ![is_tree_buffer $inst] || [string match clkload* [$inst getName]] } {
    return 0
  }
  set loads [loads_of $inst]
  if { [llength $loads] == 0 } {
    return 0
  }
  foreach load $loads {
    set load_inst [$load getInst]
    if { ![is_tree_buffer $load_inst] && ![string match ICG* [[$load_inst getMaster] getName]] } {
      return 0
    }
  }
  return 1
}
set by_depth [dict create]
set pending [list [list $drive_net 1]]
set deepest 0
while { [llength $pending] > 0 } {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![is_upper_buffer $inst] } {
      continue
    }
    dict lappend by_depth $depth $inst
    set deepest [expr { max($deepest, $depth) }]
    lappend pending [list [[$inst findITerm Y] getNet] [expr { $depth + 1 }]]
  }
}
set siblings 0
for { set depth $deepest } { $depth >= 1 } { incr depth -1 } {
  if { ![dict exists $by_depth $depth] } {
    continue
  }
  foreach inst [dict get $by_depth $depth] {
    set members {}
    foreach load [loads_of $inst] {
      lassign [[$load getInst] getLocation] x y
      lappend members [list $load $x $y]
    }
    set groups [split_by_location $members $level_fanout]
    set feed [[$inst findITerm A] getNet]
    set first 1
    foreach group $groups {
      if { $first } {
        set buffer $inst
        set first 0
      } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_$first_vt] clk_level_sibling_$siblings]
        set sibling_net [odb::dbNet_create $block clk_level_sibling_net_$siblings]
        $sibling_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $sibling_net
        incr siblings
      }
      set x 0
      set y 0
      foreach member $group {
        lassign $member load member_x member_y
        if { $buffer ne $inst } {
          $load disconnect
          $load connect [[$buffer findITerm Y] getNet]
        }
        incr x $member_x
        incr y $member_y
      }
      $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
      $buffer setPlacementStatus PLACED
    }
  }
}
set top_loads 0
foreach iterm [$drive_net getITerms] {
  if { [$iterm isInputSignal] } {
    incr top_loads
  }
}
summary "level fanout %d: %d siblings over %d levels, trunk end drives %d" $level_fanout $siblings $deepest $top_loads

# Every register tree buffer above the leaves is a BUFx24.
set upsized 0
set pending [list $drive_net]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![is_tree_buffer $inst] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" } {
      continue
    }
    set drives_buffers 0
    foreach load [$output getITerms] {
      if { [$load isInputSignal] && [is_tree_buffer [$load getInst]]
           && ![string match clkload* [[$load getInst] getName]] } {
        set drives_buffers 1
      }
    }
    if { $drives_buffers } {
      lappend pending $output
      if { [[$inst getMaster] getName] ne "BUFx24_ASAP7_75t_$first_vt" } {
        $inst swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_$first_vt]
        incr upsized
      }
    }
  }
}
summary "tree buffers upsized      %8d" $upsized
# The builder's BUFx12 leaves left the long ones, such as the divider's near the pin, among the
# latest sinks, so every leaf buffer is a BUFx16f.
set leaf_upsized 0
foreach net [leaf_nets $drive_net] {
  set leaf [leaf_driver $net]
  if { $leaf ne "" && [[$leaf getMaster] getName] eq "BUFx12_ASAP7_75t_$first_vt" } {
    $leaf swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$first_vt]
    incr leaf_upsized
  }
}
summary "leaf buffers upsized      %8d" $leaf_upsized

set hung [open $out_dir/cts_sram_clock.txt w]
puts $hung [format "%-40s %-44s %-44s %8s" sram leaf_net feeding_net distance_um]
set sram_index 0
foreach entry $sram_clock {
  lassign $entry inst root_name
  set leaves {}
  foreach net [leaf_nets [$block findNet $root_name]] {
    if { [leaf_driver $net] ne "" } {
      lappend leaves $net
    }
  }
  if { [llength $leaves] == 0 } {
    error "no buffered register leaf under $root_name for [$inst getName]"
  }
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 0
  foreach net $leaves {
    lassign [[leaf_driver $net] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set feed {}
  foreach iterm [[leaf_driver $best] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set feed [$iterm getNet]
    }
  }
  # A feed driver far from the pin would carry the long wire for all its loads, so the SRAM gets a
  # branch buffer of its own beside that driver, fed one level higher.
  set feed_driver [leaf_driver $feed]
  lassign [$feed_driver getLocation] driver_x driver_y
  if { abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > 20 * $dbu } {
    set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_$first_vt] sram_clkdrv_$sram_index]
    set branch_net [odb::dbNet_create $block sram_clkbranch_$sram_index]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect [[$feed_driver findITerm A] getNet]
    [$branch findITerm Y] connect $branch_net
    $branch setLocation $driver_x $driver_y
    $branch setPlacementStatus PLACED
    set feed $branch_net
  }
  # The SRAM's clock gate stands beside its pin in place of a leaf buffer. The RTL's ICGx2 gave the
  # pin 120 ps of slew, and a buffer in front of the gate put the SRAM a stage behind the registers.
  set gate [lindex $entry 2]
  $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_$first_vt]
  [$gate findITerm CLK] connect $feed
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate setLocation [expr { round($pin_x) }] [expr { round($pin_y) }]
  $gate setPlacementStatus PLACED
  puts $hung [format "%-40s %-44s %-44s %8.1f" [$inst getName] [$best getName] [$feed getName] [expr { $best_distance / double($dbu) }]]
  incr sram_index
}
close $hung

# SPARE FLOPS ON THE REGISTER TREE
# A cluster's flops join the buffered leaf with the register nearest to them. In the AXI4-Lite
# corner that is a leaf of axil_clk, which runs free like clk. The divider's own leaf is left out,
# because its phase register is the latest sink of the tree. Where the nearest core register is
# more than 20 um away (south channels), the long wire made a spare the latest sink by 20 ps, so
# such a cluster gets a leaf buffer of its own beside it, fed from the net that feeds that leaf.
# Its size is chosen with the SRAM buffers below.
proc register_sinks { root } {
  set sinks {}
  foreach net [leaf_nets $root] {
    if { [leaf_driver $net] eq "" } {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] } {
        lappend registers [concat $net [$inst getLocation]]
        if { [string match u_clk_div.* [$inst getName]] } {
          set registers {}
          break
        }
      }
    }
    set sinks [concat $sinks $registers]
  }
  return $sinks
}

proc nearest_sink { sinks x y } {
  set best {}
  set best_distance 0
  foreach sink $sinks {
    lassign $sink net sink_x sink_y
    set distance [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set core_sinks [register_sinks $clock_net]
set axil_sinks [register_sinks [[[lindex $divider_gate 0] findITerm GCLK] getNet]]
array set cluster_flops {}
foreach inst $spare_flops {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  lappend cluster_flops($cluster) $inst
}
set spare_buffers {}
set spare_axil 0
foreach cluster [lsort -integer [array names cluster_flops]] {
  set flop_x 0
  set flop_y 0
  foreach inst $cluster_flops($cluster) {
    lassign [$inst getLocation] x y
    incr flop_x $x
    incr flop_y $y
  }
  set flop_x [expr { $flop_x / [llength $cluster_flops($cluster)] }]
  set flop_y [expr { $flop_y / [llength $cluster_flops($cluster)] }]
  lassign [nearest_sink $core_sinks $flop_x $flop_y] best best_distance
  lassign [nearest_sink $axil_sinks $flop_x $flop_y] axil_best axil_distance
  if { $axil_best ne "" && $axil_distance < $best_distance } {
    set best $axil_best
    incr spare_axil
  } elseif { $best_distance > 20 * $dbu } {
    set feed [[[leaf_driver $best] findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$first_vt] spare_${cluster}_clkbuf]
    set best [odb::dbNet_create $block spare_${cluster}_clk]
    $best setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $best
    $buffer setLocation $flop_x $flop_y
    $buffer setPlacementStatus PLACED
    lappend spare_buffers $buffer
  }
  foreach inst $cluster_flops($cluster) {
    [$inst findITerm CLK] connect $best
  }
}
summary "spare flops on register leaves %d, clusters on axil_clk %d, with a leaf buffer of their own %d" \
  [llength $spare_flops] $spare_axil [llength $spare_buffers]

# SPACING RULES ON THE LEAVES OFF
# The builder gives the upper half of every tree double spacing. Each gate copy was the root of
# a tree of its own, so once its buffers were removed its net kept that rule down to 24 register
# pins. With 8,000 clock pins under the rule the first routing pass left 26,000 violations, most
# of them M2 and M3 spacing, against 14,000 in run 4. The rule is kept only on nets that drive no
# register or SRAM pin.
set ndr_cleared 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && ([$master isBlock] || [regexp {^(SDFH|DFF)} [$master getName]]) } {
      $net setNonDefaultRule NULL
      incr ndr_cleared
      break
    }
  }
}
summary "spacing rules taken off leaf nets %d" $ndr_cleared

# TIMING WITH THE BUILT TREE
# Port budgets count from the mean clock arrival at the registers, so the SDC is read again
# with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(FSE_SDC)
# Flow only: scan_en changes only in scan shift, and the shift mode times it at 10 ns. Left
# free here so that the chains get hold repair, it must not be timed for setup at the core period.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Placement holds scan_en at 0, so electrical repair there skips its net, which reaches every
# flop. With the enable free, repair_design buffers it here.
repair_design

set_placement_padding -global -left 1 -right 1
detailed_placement

# SRAM CLOCK GATE SIZES
# Beside the pin, the gate drives one short wire, so its size sets its delay with little
# effect on slew. Each takes the size that brings its SRAM nearest the median register arrival.
# A buffer's sinks are the pins on its output net, a clock gate's those on its gated net.
proc sink_pins { inst } {
  set pins {}
  set output [$inst findITerm Y]
  if { $output eq "NULL" } {
    set output [$inst findITerm GCLK]
  }
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  return $pins
}

# Earliest and latest arrival and worst slew at the pins.
proc sink_timing { pins } {
  set arrivals {}
  set slews {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [tcl::mathfunc::max {*}$slews]]
}

# Cell delay is not monotonic in size here (into one SRAM pin a BUFx16f is 18 ps faster than a
# BUFx24), so every size is tried. One is taken only while the slew at the pin stays within
# 45 ps or within what the present size gives.
proc best_size { inst sizes target } {
  global first_vt
  set pins [sink_pins $inst]
  set present [[$inst getMaster] getName]
  lassign [sink_timing $pins] early late slew
  set bound [expr { max(45.0, $slew) }]
  set best $present
  set best_error [expr { abs(($early + $late) / 2 - $target) }]
  foreach size $sizes {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$first_vt]
    if { $master eq "NULL" || [$master getName] eq $present } {
      continue
    }
    $inst swapMaster $master
    lassign [sink_timing $pins] early late slew
    set error [expr { abs(($early + $late) / 2 - $target) }]
    if { $slew <= $bound && $error < $best_error } {
      set best [$master getName]
      set best_error $error
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
}

estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if { [regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
set buffer_sizes {BUFx24 BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
set sram_sizes [open $out_dir/cts_sram_sizes.txt w]
puts $sram_sizes [format "%-40s %-22s %10s %8s" sram gate arrival_ps slew_ps]
set gate_sizes {ICGx8DC ICGx6p67DC ICGx5p33DC ICGx4DC ICGx4 ICGx3 ICGx2p67DC ICGx2}
set sram_raised 0
foreach entry $sram_clock {
  set gate [lindex $entry 2]
  best_size $gate $gate_sizes $target
  lassign [sink_timing [sink_pins $gate]] early late slew
  # A gate is slower than the leaf buffer it stands for, so an SRAM still more than 15 ps behind
  # the median is fed one tree level higher and sized again.
  set feed_driver [leaf_driver [[$gate findITerm CLK] getNet]]
  if { $early - $target > 15 && [is_tree_buffer $feed_driver] && [$feed_driver getName] ne "clk_pin_root" } {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[$feed_driver findITerm A] getNet]
    estimate_parasitics -placement
    best_size $gate $gate_sizes $target
    lassign [sink_timing [sink_pins $gate]] early late slew
    incr sram_raised
  }
  puts $sram_sizes [format "%-40s %-22s %10.1f %8.1f" [[lindex $entry 0] getName] [[$gate getMaster] getName] \
    $early $slew]
}
puts $sram_sizes [format "median register arrival %.1f ps, SRAMs fed a level higher %d" $target $sram_raised]
close $sram_sizes
foreach buffer $spare_buffers {
  best_size $buffer $buffer_sizes $target
}
detailed_placement
estimate_parasitics -placement

report_corners "after tree"

foreach corner {WC BC} {
  report_clock_latency -scenes $corner > $out_dir/cts_latency_$corner.txt
  report_clock_skew -scenes $corner > $out_dir/cts_skew_$corner.txt
}

# SETUP REPAIR
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
report_corners "after setup repair"

# HOLD REPAIR
# The nets at the trie bank address pins are the two-cycle loop. They are held untouched, so
# hold buffers go on the short branches (slot select, restart, table write) behind the mux.
set trie_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*" *u_trie*] \
  -filter "name =~ addr_in*"]
if { [llength $trie_pins] != 16 } {
  error "found [llength $trie_pins] trie address pins, expected 16"
}
set trie_address_nets [get_nets -of_objects $trie_pins]
set_dont_touch $trie_address_nets

# The HB delay cells are freed for hold alone. Every macro input needs about 50 ps of hold.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 25
set_dont_use $hold_cells
unset_dont_touch $trie_address_nets
report_corners "after hold repair"

set trie_hold_slack {}
foreach pin $trie_pins {
  lappend trie_hold_slack [get_property $pin slack_min]
}
summary "trie address pins, worst hold slack %8.1f ps" [tcl::mathfunc::min {*}$trie_hold_slack]
set branch_buffers 0
foreach cell [get_fanin -to $trie_pins -flat -only_cells] {
  if { [string match hold* [get_full_name $cell]] } {
    incr branch_buffers
  }
}
summary "hold buffers behind the trie address pins %d" $branch_buffers
report_checks -path_delay min -corner BC -to $trie_pins -group_path_count 4 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out_dir/cts_trie_hold.txt

# LEGALIZE
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "final"
summary "instances, after tree     %8d" [expr { [instance_count] - [spare_count] }]
summary "spare cells, after tree   %8d" [spare_count]

report_checks -corner WC -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out_dir/cts_setup_WC.txt
report_checks -corner BC -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out_dir/cts_hold_BC.txt
report_checks -corner WC -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out_dir/cts_hold_WC.txt
foreach corner {WC BC} {
  report_clock_latency -scenes $corner >> $out_dir/cts_latency_$corner.txt
  report_clock_skew -scenes $corner >> $out_dir/cts_skew_$corner.txt
}
close $summary_file

write_db $out_dir/4_cts.odb
