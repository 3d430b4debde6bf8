include = "signoff/essexite_iq.limits.toml"
design = "design.json"

[files]
synth = "build/synth/essexite_iq.v"
def = "build/base/final.def"
gds = "build/base/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# pointer table
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_regport.u_core.acknowledge"]
reason = "the four-phase request and its acknowledge each pass a two-flop synchroniser into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_we", "u_regport.held_addr", "u_regport.held_wdata"]
reason = "address, direction and write data are held from the start of a transfer until its acknowledge, and the core reads them only behind the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_core.read_data"]
reason = "read data is held in the core from the access until the next one, and the register port side loads it only behind the synchronised acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches eight chains, which the RTL leaves to it"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where chain 7 passes from clk to reg_clk holds the shift data against the skew between the two clock trees"

# port budgets of our own
[[timing.port]]
name = ["flush_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
