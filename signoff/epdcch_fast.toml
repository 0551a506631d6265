include = "signoff/epdcch_fast.limits.toml"
name = "epdcch_fast"
design = "designs/epdcch_fast.json"

# The 1 GHz speed grade is synthesized at its own clock from the frozen RTL, and placed and routed afresh
# in the released outline and pins.
[files]
synth = "build/epdcch_fast/synth.v"
def = "build/epdcch_fast/final.def"
gds = "build/epdcch_fast/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/shift_scan_select.sdc", "constraints/shift_fast.sdc"]

# MEMORIES
# The kit's models OR each write into the old word and its 128x64 model is empty, so our own models stand in.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.commit_req", "u_ring.u_node.ctx_req", "u_ring_reset.rst"]
reason = "commit and context requests, and the ring reset state, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core.commit_ack", "u_ring.u_core.ctx_ack", "u_ring.u_core.cfg_in_force", "u_core_reset.rst"]
reason = "acknowledges, bank in force and core reset state into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.g_carrier*", "u_ring.u_node.held_*"]
reason = "shadow registers and the held context copy stay still while their request is up; the core takes them through clock gates enabled from the synchronized request"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "epd_hash"
text = ["default: hash_constant = 16'd0;"]
reason = "k is t mod 10, so the case index {set, k} never holds the codes 10 to 15 of either set"

[[coverage.exclude]]
module = "epd_hash_engine"
text = ["default: begin"]
reason = "the state register takes only the seven codes of its enumeration, and no assignment gives it code 7"

[[coverage.exclude]]
module = "epd_hash_engine"
text = ["end else if (result) begin"]
reason = "the hold registers are clocked through a gate enabled by accept, capture or result, so one of the three arms always applies"

[[coverage.exclude]]
module = "epd_mapper_writer"
text = ["default: begin"]
reason = "the state register takes only the seven codes of its enumeration, and no assignment gives it code 7"

[[coverage.exclude]]
module = "epd_mapper_writer"
text = ["end else if (finished) begin"]
reason = "the flags are clocked through a gate enabled by reset, opening or finishing, so one of the three arms always applies"
