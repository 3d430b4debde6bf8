# the clock and constraint audit of the flat block took 93 minutes alone at patience 6 (run r05), and a run
# that shares the machine is slower
patience = 10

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

# chain 7 ends on the last reg_clk flop, so scan_out[7] leaves from the register port's clock; the port is read
# only while shifting, and shift mode runs both clocks as one 10 ns clock
[[crossing]]
scheme = "static"
from = ["u_regport.read_data"]
to = ["scan_out"]
reason = "scan_out is read only in shift mode, where both clocks are one 10 ns clock; in functional mode scan_en holds every chain"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches eight chains, which the RTL leaves to it"

[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]",
  "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]",
  "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "every register of the map is 16 bits wide or less, and the register map reads the upper half as zero"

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
