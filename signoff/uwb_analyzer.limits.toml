kind = "block"
kit = "asap7"
cells = 100000                  # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                 # per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 1.2
fakeram7_256x32 = 0.7

[timing]
max_delay_ns = 0.8              # crossings and asynchronous inputs

# CLOCKS
[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 0.801282
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.602564
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk_host"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# PORTS
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.88]
output_ns = [0.0, 0.88]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# GOALS
[[goal]]
figure = "cir_cycles_per_pass"
value = "bench_cir_cycles / bench_cir_passes"
max = 1245

# DIE OUTLINE
# Fixed at RTL freeze: 239.76 x 159.84 um, the outline that 56% starting utilization gives the frozen RTL
[[goal]]
figure = "die_area_um2"
max = 38323.3
