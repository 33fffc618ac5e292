include = "signoff/uwb_analyzer.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/uwb_analyzer/base/1_2_yosys.v"
odb = "build/flow/results/asap7/uwb_analyzer/base/6_final.odb"
gds = "build/flow/results/asap7/uwb_analyzer/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# SCAN
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after floorplan; scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_adc_n", "rst_host_n"]
modes = ["func"]
reason = "port resets enter two-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.adc_reset_warn", "u_clock_reset.u_host_reset_sync.stage2_q"]
reason = "reset notices: each side learns of the other's reset through a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_axil_slave.request", "u_register_file.acknowledge", "u_result_fifo.*gray*", "u_result_fifo.flush_acknowledge_q", "u_result_fifo.flush_request_q"]
reason = "four-phase request and acknowledge, FIFO Gray pointers, cut-record Gray counts and the flush handshake, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_axil_slave.request_write", "u_axil_slave.request_strobe", "u_axil_slave.request_data", "u_axil_slave.request_address"]
to = ["u_register_file.local_*"]
reason = "request held unchanged from before the request is raised until the acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.response_data"]
to = ["u_axil_slave.s_axil_rdata"]
reason = "response held until the request falls, taken after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.g_entry[*].data_q", "u_result_fifo.g_entry[*].last_q"]
to = ["u_result_fifo.m_axis_tdata", "u_result_fifo.m_axis_tlast", "u_result_fifo.record_open_q"]
reason = "FIFO words, read only below the synchronized write pointer"

# POWER
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is tied low"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words at word-aligned byte addresses, so the byte offset in address bits 1:0 is not used"

[power]
workload = "test=workload,case=workload"
# The requirements' estimate of each macro's power, which its Liberty view lacks, counts in the static drop
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_256x32 = 0.7

# COVERAGE
[[coverage.exclude]]
module = "cordic_vectoring"
text = ["5'd20: arctangent", "5'd21: arctangent", "5'd22: arctangent", "default: arctangent"]
reason = "step_q stops at ITERATIONS - 1 (19 as instantiated), so the table rows past it are never selected"

[[coverage.exclude]]
module = "cordic_rotation"
text = ["end else if (busy_q) begin"]
reason = "both blocks of the register group are clocked through a clock gate enabled by start, busy_q or reset, so no clock edge finds all three low and the implicit else arms after 'else if (busy_q)' are never taken; the text also takes the if arms of those two lines, which the bench reaches"

[[coverage.exclude]]
module = "ingress"
text = ["default: begin"]
reason = "the state register holds one of the seven named states from reset on, and the eighth code of its three bits is never written"
