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
  foreach mode {func shift} {
    file copy -force [file dirname $::env(FSE_SDC)]/sopris_fse_$mode.sdc $views_dir/sopris_fse_$mode.sdc
  }
  exit 0
}

# TIMING MODEL OF ONE CORNER
# Each corner has a session of its own. With several loaded, every model gets the slow
# corner's clock-to-output, which hides hold misses at the top level.
set corner $::env(FSE_CORNER)
set corner_list [list $corner]
source $flow_dir/corners.tcl
read_db $out_dir/6_final.odb

# The model is written without a driving cell on the clock port, because write_timing_model
# counts that cell into every arc and the top level adds its own driver.
set handle [open $::env(FSE_SDC) r]
set constraints [read $handle]
close $handle
set driver_line {set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]}
if { [regsub -all -- [string map {\[ \\\[ \] \\\]} $driver_line] $constraints \
        {set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]} \
        constraints] != 1 } {
  error "expected one line '$driver_line' in $::env(FSE_SDC)"
}
set model_sdc $views_dir/model_$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $constraints
close $handle

set ::clock_tree_built 1
read_sdc $model_sdc
read_spef -corner $corner $::env(FSE_SPEF)
write_timing_model -scene $corner -library_name sopris_fse_$corner -cell_name sopris_fse $views_dir/sopris_fse_$corner.lib
file copy -force $::env(FSE_SPEF) $views_dir/sopris_fse_$corner.spef
file delete $model_sdc
