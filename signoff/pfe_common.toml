# ==============================================================================
# pfe_common.toml         Sign-off settings shared by every release
# ==============================================================================

# The workload's load window; the idle-to-load power ratio runs the power
# check again with -D window=idle. make bench plays each extra bench with
# -D design_file=signoff/design_NAME.json, a copy of design.json with only
# its bench entry changed, because the bench check runs only that entry.
[vars]
window      = "load"
design_file = "design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfe_shift.sdc"]

# ------------------------------------------------------------------------------
# Port drivers, loads and shift budgets
# ------------------------------------------------------------------------------

# Repeated routes to the link controllers and the transport: a BUFx4 driver,
# and half a 60 um segment with the next repeater as the load
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 6

# The specification gives the scan ports no functional budget. The SDC gives
# chains 0 to 6 the link ports' 470 ps and chain 7 the APB ports' 4.0 ns, so
# 470 ps holds for all of them.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.470]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.470]

# The tester drives and strobes every port at 40% of the shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken through a two-stage reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode takes the core reset straight from its pin, which the tester holds during shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request_toggle", "u_cdc.acknowledge_toggle", "u_cdc.apb_side_reset_q"]
reason = "APB crossing: request and acknowledge toggles, and the APB side reset carried to the core side"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.held_write", "u_cdc.held_address", "u_cdc.held_wdata", "u_cdc.reply_rdata", "u_cdc.reply_error"]
reason = "APB access and reply words, held stable from before their toggle is launched until it has been synchronized"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the synthesized flops after synthesis, and the chains are stitched by location after placement"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The release 1.1 bank queue's cases, played by the top-level testbench from
# a folder of their own, since the bench's twelve runs are all taken
[[extra_bench]]
top      = "pfe_tb"
files    = ["tb/pfe_tb.sv"]
plusargs = ["+test=cases +case_dir=tests/cases/pipeline"]

# Link 0's record rate past a bank queue head wait (design review, R-1)
[[extra_bench]]
top      = "pfe_record_ready_tb"
files    = ["tb/pfe_record_ready_tb.sv"]
plusargs = ["+first_offset=4 +last_offset=44"]

# The repairs of release 1.3: round-robin restores and acknowledgments, port
# registers closed at the fourth edge, and reads reported without the link
# enable (verification plan, section 2.2; design review, section 7)
[[extra_bench]]
top      = "pfe_repairs_tb"
files    = ["tb/pfe_repairs_tb.sv"]
plusargs = ["+test=restore_order",
            "+test=restore_order +timeout=500 +reply=900",
            "+test=ack_order +seed=1",
            "+test=ack_order +seed=2 +ack_percent=20",
            "+test=reset_ports +seed=3",
            "+test=disable_read"]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Release 1.1 size: synthesized cells, buffers and ties aside
[[goal]]
figure = "logic_cells"
max    = 100000

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
mode    = "func"
from_ns = "${window}_start_ns"
to_ns   = "${window}_end_ns"
