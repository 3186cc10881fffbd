# eq_slice sign-off configuration

include = "signoff/eq_slice.limits.toml"
design = "design.json"

[files]
synth = "build/synth/eq_slice.v"
def = "build/final/eq_slice.def"
gds = "build/final/eq_slice.gds"

# Modes, the main one first
[[mode]]
name = "func_50g"
sdc = ["constraints/func_50g.sdc"]

[[mode]]
name = "func_25g"
sdc = ["constraints/func_25g.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Port drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Port budgets in scan shift, the shares of the rate modes
[[timing.port]]
name = ["w_*", "scan_in*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["e_*", "scan_out*"]
modes = ["scan_shift"]
output_pct = [0.0, 45.0]

# Scan ports in the rate modes: the SDCs give them the data ports' budgets
[[timing.port]]
name = ["scan_in*"]
modes = ["func_50g", "func_25g"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func_50g", "func_25g"]
output_pct = [0.0, 45.0]

# Macros with the project's own models
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["rate_sel", "test_mode"]
reason = "the rate manager and the test controller change the selects at any time; each source domain of the clock mux synchronizes them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset, asserted at once and released through one synchronizer in each clock domain"

# Clock mux hand-over between source domains
[[crossing]]
scheme = "other"
from = ["u_clk_mux.g_source*.u_owner.req_out*", "u_clk_mux.g_source*.u_owner.ack_out*"]
to = ["u_clk_mux.g_source*.u_owner.g_peer*.u_req_sync.*", "u_clk_mux.g_source*.u_owner.g_peer*.u_ack_sync.*"]
reason = "grant and acknowledge flags of the mux hand-over, each the clear of a two-flop synchronizer in the other domain whose data is tied high, so a falling flag clears both stages at once and a rising one passes after two edges; the clock mux check runs the hand-over on the RTL and on the routed netlist at both corners"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.g_source*.u_owner.owned*"]
reason = "flag of a mux domain that has owned the core clock since reset, held until the next reset"

[[crossing]]
scheme = "other"
from = ["u_clk_mux.g_source*.u_owner.u_rst_sync.q*"]
to = ["u_clk_mux.g_source*.u_owner.g_hold*.hold*"]
reason = "a mux domain's released reset clears the peers' hold flip-flops at once; a hold flip-flop only holds that domain's gate closed, and the clock mux check asserts that the gate's enable and output are low whenever a hold changes"

[[crossing]]
scheme = "other"
from = ["u_clk_mux.g_source*.u_owner.g_hold*.hold_stage*"]
to = ["u_clk_mux.g_source*.u_owner.u_clear"]
reason = "a peer domain's reset hold reaches the AND ahead of a mux gate only while that gate's own domain is in reset with its enable low, so the gate's output stays low whenever the hold changes; the clock mux check asserts this on the RTL and on the routed netlist at both corners"

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement into 16 chains from scan_in to scan_out; functional comparison holds scan_en low"

# Registers that synthesis merges or re-encodes
[[retimed]]
registers = ["u_fft_err.*", "u_fft_in.*", "u_ifft.*"]
reason = "synthesis merges registers of equal or constant bits in the transforms (671 registers whose next state the register-by-register comparison cannot match); the equivalence check of the whole routed netlist against the RTL passes"
