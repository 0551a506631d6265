kind = "block"
kit = "asap7"
cells = 100000                    # twice the requirements' 50,000 cells; the size check allows 1.5 times this


# UPDATED KIT
# The 1 GHz speed grade is a new layout of the block, built and signed off on the updated kit that the
# project's update script writes from the installed one: Liberty without the banned cells, and RC rules
# with M2 to M5 capacitance raised by 10%. Both are fixed here, in the folder that the script writes.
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

# RELEASED OUTLINE AND PINS
# The speed grade drops into the released block's place in the SoC: the same outline, and every port
# with the same pin, on the same edge and in the same order, as the released routed database. Macro
# places, cells and wires may change.
[frozen]
start = "build/epdcch/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

[limits]
ir_drop_pct = 2.5                 # static drop per rail

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 carry power

[power]
# The requirements give 1.2 mW per 256x64 macro and 0.7 mW per other macro for the 900 MHz block. A
# macro's power follows its access rate, so at 1 GHz they are taken 10/9 as large.
macro_mw = { fakeram_256x64 = 1.34, fakeram7_128x64 = 0.78, fakeram7_256x34 = 0.78 }

[timing]
max_delay_ns = 1.0                # longest bound on a crossing or an asynchronous input: one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0                   # 1 GHz core, the speed grade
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
# The external delays are the SoC's wires and its neighbours' registers, which do not shrink with the
# clock, so they stay as at 900 MHz and each port path keeps 111 ps less of its own.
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
figure = "die_area_um2"           # the released outline: 53% starting utilization of the frozen RTL's cells and macros
min = 47580                       # 53.5% utilization
max = 48450                       # 52.5% utilization; the frozen outline measured 48,020.7 um2

[[goal]]
figure = "die_aspect_ratio"       # a rectangle of about 1.3:1, wider than tall
value = "die_width_um / die_height_um"
min = 1.25
max = 1.35
