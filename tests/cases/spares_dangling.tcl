# Bad input for scripts/check_spares.tcl: one spare gate taken into use with its output on a net
# that has no load, as a metal ECO that lost its rewiring would leave it.
# FSE_CASE_INPUT is a placed database, FSE_CASE_OUTPUT the database written for the check.
read_db $::env(FSE_CASE_INPUT)
set block [ord::get_db_block]

set spare [$block findInst spare_0_inv_0]
if { $spare eq "NULL" } {
  error "no spare_0_inv_0 in $::env(FSE_CASE_INPUT)"
}
$spare setDoNotTouch 0
set dangling [odb::dbNet_create $block spare_case_dangling]
[$spare findITerm Y] connect $dangling
$spare setDoNotTouch 1
puts "[$spare getName]/Y drives [$dangling getName] with no load"
write_db $::env(FSE_CASE_OUTPUT)
