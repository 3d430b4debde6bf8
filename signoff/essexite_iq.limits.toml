# Essexite-IQ issue queue: the specification's limits, shared by the base and strip revisions
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
# the static IR drop target is stated at SS, 0.63 V, 100 C, so power and drop are judged there
corner = "SS"
macro_mw.fakeregfile_32x46 = 1.5

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# functional port budgets, against the mean clock arrival at the registers
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["iss_*"]
modes = ["func"]
output_ns = [0.0, 0.43]
load_ff = 10

[[timing.port]]
name = ["alu_tag*", "fp_tag*"]
modes = ["func"]
input_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ld_tag*"]
modes = ["func"]
input_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# throughput of the sustained workload
[[goal]]
figure = "bench_issue_per_cycle"
min = 3.9

[[goal]]
figure = "bench_dispatch_per_cycle"
min = 3.9

# outline at 42 % utilization, about 1.8 wide to 1 tall, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 33100
