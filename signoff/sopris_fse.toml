include = "signoff/sopris_fse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sopris_fse/synth/1_synth.v"
odb = "build/sopris_fse/6_final.odb"
gds = "build/sopris_fse/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sopris_fse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sopris_fse_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, so the RTL ties scan_out low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "every access is a 32-bit word, so address bits 1:0 are ignored (doc/interface.rst, Registers)"

# POWER
[power]
workload = "test=workload"

# Release 1.3: 10% below release 1.2's 54.66 mW on the same workload, period and macro power
[[goal]]
figure = "power_mw"
max = 49.2

# FAULTS
# Each patch puts back the failing behaviour of one design-review case.
[[fault]]
patch = "tests/faults/r1_trie_slot_collision.patch"
fails = "bench:run/test=trie"

[[fault]]
patch = "tests/faults/r2_fst_stale_copy.patch"
fails = "bench:run/test=fst"

[[fault]]
patch = "tests/faults/r3_collided_bit_ignored.patch"
fails = "bench:run/test=trie"

[[fault]]
patch = "tests/faults/r5_tcp_reinsert.patch"
fails = "bench:run/test=fst"

[[fault]]
patch = "tests/faults/r6_generation_axil_reset.patch"
fails = "bench:run/test=reset_axil"

[[fault]]
patch = "tests/faults/r7_divider_stops.patch"
fails = "bench:run/test=reset_axil"

[[fault]]
patch = "tests/faults/r10_divider_core_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/r11_no_drain.patch"
fails = "bench:run/test=fst"

[[fault]]
patch = "tests/faults/r12_restart_skips_collision.patch"
fails = "bench:run/test=trie"

[[fault]]
patch = "tests/faults/r13_table_yields.patch"
fails = "bench:run/test=trie"

[[fault]]
patch = "tests/faults/r14_way_from_probe.patch"
fails = "bench:run/test=fst"

[[fault]]
patch = "tests/faults/r15_command_lost.patch"
fails = "bench:run/test=reset_core"

# Each patch puts back one wrong reading of an AGE_TIMEOUT of 0 or of the ID revision.
# The zero test left out, as in release 1.1
[[fault]]
patch = "tests/faults/age_off_term_removed.patch"
fails = "bench:run/test=aging"

# The zero test inverted
[[fault]]
patch = "tests/faults/age_off_term_inverted.patch"
fails = "bench:run/test=aging"

# Aging turned off for way 0 alone
[[fault]]
patch = "tests/faults/age_off_way0_only.patch"
fails = "bench:run/test=aging"

# Aging turned off for way 1 alone
[[fault]]
patch = "tests/faults/age_off_way1_only.patch"
fails = "bench:run/test=aging"

# ID revision 1, as in release 1.1
[[fault]]
patch = "tests/faults/id_revision1.patch"
fails = "bench:run/test=id"

# ID revision 3
[[fault]]
patch = "tests/faults/id_revision3.patch"
fails = "bench:run/test=id"

# A table command accepted but not yet on its macro dropped at an AXI4-Lite reset
[[fault]]
patch = "tests/faults/table_command_axil_reset.patch"
fails = "bench:run/test=reset_axil"

# A table command accepted while an earlier one is held over an AXI4-Lite reset
[[fault]]
patch = "tests/faults/table_command_while_held.patch"
fails = "bench:run/test=reset_axil"

# A table command in progress at an AXI4-Lite reset not kept, so a later core reset loses it
[[fault]]
patch = "tests/faults/table_command_in_progress_dropped.patch"
fails = "bench:run/test=reset_axil"
