# Rail profile engine sign-off

include = ["signoff/rpe.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
variant = "base"
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/rpe/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rpe/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/rpe/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after synthesis and stitches eight chains during placement"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "in test mode the reset pins drive the flip-flops directly and are held inactive while scan shifts"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through rpe_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.u_sync.data_out", "u_reset_fabric.u_sync.data_out"]
modes = ["func"]
reason = "the fabric domain's released reset is sampled by the host FIFO read side's rpe_sync, and the core domain's clears the write side's rpe_reset_sync at once, which releases it on clk_fabric, so that either reset clears both host FIFO sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_fifo.write_pointer_gray", "u_host_fifo.read_pointer_gray", "u_host_fifo.write_pointer[4]"]
reason = "host FIFO pointers in Gray code, one bit changes per step; synthesis merges the Gray and binary top bits, which are equal, into write_pointer[4]"

[[crossing]]
scheme = "qualified"
from = ["u_host_fifo.g_word*.memory"]
reason = "host FIFO words, read only after the synchronised write pointer shows them written"

# Release 1.1 targets for power at the workload and hold margin
[[goal]]
figure = "power_mw"
max = 45.0

[[goal]]
figure = "clock_power_mw"
max = 15.0

[[goal]]
figure = "hold_slack_ns"
min = 0.020

# Power and IR drop at the workload run
[power]
mode = "func"
workload = "test=workload"

[decks]
# The kit's extra rules are left out, as at a release of over 10,000 cells. On the routed block
# (run route-1) four of the six extra decks found no marker, and the front-end extra rules and the
# latch-up rules (LU.c, LU.c1) had not finished after 180 minutes on one thread.
extra_rules = false
