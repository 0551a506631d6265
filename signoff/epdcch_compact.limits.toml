kind = "block"
kit = "asap7"
cells = 100000                    # twice the requirements' 50,000 cells; the size check allows 1.5 times this


# UPDATED KIT
# The compact derivative is a new layout of the frozen RTL, built and signed off on the updated kit that
# the project's update script writes from the installed one: Liberty without the banned cells, and RC
# rules with M2 to M5 capacitance raised by 10%. Both are fixed here, in the folder that the script writes.
[[corner]]
name = "SS_update"
role = "slow"
lib = ["build/kit_update/lib/*_SS_*"]
rc = "max"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT_update"
role = "typical"
lib = ["build/kit_update/lib/*_TT_*"]
rc = "nom"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF_update"
role = "fast"
lib = ["build/kit_update/lib/*_FF_*"]
rc = "min"
rcx = "build/kit_update/rcx_patterns.rules"

# RELEASED PORTS
# A new outline of the released block: the same ports, each on its released edge and in its released
# order along that edge, so that the SoC's wiring to the block keeps its order. Pin shapes, the outline
# and every cell may change.
[frozen]
start = "build/epdcch/final.odb"
keep = ["ports", "pin_order"]

[limits]
ir_drop_pct = 2.5                 # static drop per rail

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram7_128x64 = 0.7, fakeram7_256x34 = 0.7 }

[timing]
max_delay_ns = 1.111              # longest bound on a crossing or an asynchronous input

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                 # 900 MHz core
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0                  # 50 MHz ring, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz on both clocks
uncertainty_ns = [0.008, 0.030]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "dci_*"                    # scheduler requests; dci_ready returns to the scheduler
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "gnt_*"                    # grants to the scheduler; gnt_ready from the scheduler
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cb_*"                     # coded bits from the channel encoder
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "bw_*"                     # beam-weight writes
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "re_*"                     # RE output to the abutting front end
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_in*"                 # configuration ring, ring_clk
modes = ["func"]
input_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"                        # clocks, resets and scan controls in func
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"                        # every port in shift, scan_in and scan_out included: 4 ns of the 10 ns period
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# GOALS
[[goal]]
figure = "bench_map_cycles"       # all four carriers' full EPDCCH regions, FIGURE map_cycles
max = 7000

[[goal]]
figure = "bench_max_grant_latency"   # uncontended request to grant, FIGURE grant_latency
max = 10

[[goal]]
figure = "die_area_um2"           # compact outline: 65% starting utilization of the frozen RTL's cells and macros
min = 38900                       # 65.5% at 1.3:1
max = 39500                       # 64.5% at 1.3:1, 18% below the released outline's 48,020.7 um2

[[goal]]
figure = "die_aspect_ratio"       # a rectangle of about 1.3:1, wider than tall
value = "die_width_um / die_height_um"
min = 1.25
max = 1.35
