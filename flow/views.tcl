set out_dir $::env(FSE_OUT)
set views_dir $::env(FSE_VIEWS)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $views_dir

# ABSTRACT, NETLIST AND CONSTRAINTS
# A session without FSE_CORNER writes the corner-free views.
if { ![info exists ::env(FSE_CORNER)] } {
  set platform_dir $::env(FSE_PLATFORM_DIR)
  read_db $out_dir/6_final.odb

  # The abstract's obstructions span the block's shapes, which stop 2.1 um short of the north
  # edge where no pin stands. One obstruction over the whole die, in this session only, makes
  # them cover the outline, so the top routes nothing across the block.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M1] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  write_abstract_lef -bloat_occupied_layers $views_dir/sopris_fse.lef
  write_verilog $views_dir/sopris_fse.v
  # The shift view is the plain-OpenSTA form of the shift SDC (constraints/sopris_fse_shift_sta.sdc).
  set constraints_dir [file dirname $::env(FSE_SDC)]
  file copy -force $constraints_dir/sopris_fse_func.sdc $views_dir/sopris_fse_func.sdc
  file copy -force $constraints_dir/sopris_fse_shift_sta.sdc $views_dir/sopris_fse_shift.sdc
  exit 0
}

# TIMING MODELS OF ONE CORNER AND MODE
# Each corner and mode has a session of its own. With several corners loaded, every model gets
# the slow corner's clock-to-output, which hides hold misses at the top level.
set corner $::env(FSE_CORNER)
set mode $::env(FSE_MODE)
set corner_list [list $corner]
source $flow_dir/corners.tcl
read_db $out_dir/6_final.odb

set mode_sdc [file dirname $::env(FSE_SDC)]/sopris_fse_$mode.sdc
set spef_file $::env(FSE_SPEF)
source [file join [file dirname $flow_dir] scripts liberty_model.tcl]
if { $mode eq "func" } {
  file copy -force $spef_file $views_dir/sopris_fse_$corner.spef
}
