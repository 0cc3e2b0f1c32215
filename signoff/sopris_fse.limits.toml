kind = "block"
kit = "asap7"
cells = 96000                      # ceiling, twice the planned 48,000 placed instances

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]                   # 1.5 mW for each active SRAM macro
fakeram_256x64 = 1.5
fakeram_256x128 = 1.5
fakeram7_64x256 = 1.5

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORTS
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["flow_*"]
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.64]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
figure = "macro_area_um2"          # the eleven SRAM macros at their planned sizes
min = 12240
max = 12243

[[goal]]
figure = "bench_latency_cycles"    # reference lookup with no contention
max = 15

[[goal]]
figure = "lookup_interval_by_contexts"   # one lookup every 4 cycles at 16 contexts, every 8 at 8
value = "bench_cycles_per_lookup * bench_contexts"
max = 64

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: die 172.152 x 216.000 um
min = 37184
max = 37186
