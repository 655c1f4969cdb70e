kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.028]

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [0.0, 0.518]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "e_*"
modes = ["func"]
output_ns = [0.0, 0.423]
load_ff = 3

[[timing.port]]
name = "n_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.423]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "w_*"
modes = ["shift"]
input_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "e_*"
modes = ["shift"]
output_pct = [0.0, 45.0]
load_ff = 3

[[timing.port]]
name = "n_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_groups_per_kcycle"
min = 990

[[goal]]
figure = "die_area_um2"
min = 12093
max = 12094
