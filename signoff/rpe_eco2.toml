# Rail profile engine release 1.3 sign-off

# Release 1.3 is the buffer-reuse ECO on release 1.2's final database. Its RTL, bench, model and
# cases are the copy that make eco2-sources writes, with release 1.2's patches and then release
# 1.3's applied, and its reference for equivalence is that RTL synthesised by the release's
# synthesis script.
include = ["signoff/rpe.limits.toml", "signoff/power_sources.toml"]
name = "rpe_eco2"
design = "build/eco2/design.json"

[vars]
variant = "eco2"
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/rpe/eco2_synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rpe/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/rpe/$variant/6_final.gds"

# Release 1.2's final database as make rebuilds it
# The ECO adds gates and buffers and rewires register inputs, but adds no flip-flop, so the clock
# tree is kept whole.
[frozen]
start = "build/flow/results/ihp-sg13g2/rpe/eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Transitions at most 0.60 ns, which the modes' last constraint file sets
[timing]
max_slew_ns = 0.60

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/slew_eco2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/slew_eco2.sdc"]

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
reason = "each domain's released reset is sampled by the other domain's rpe_sync, so that either reset clears both host FIFO sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_fifo.write_pointer_gray", "u_host_fifo.read_pointer_gray", "u_host_fifo.write_pointer[4]"]
reason = "host FIFO pointers in Gray code, one bit changes per step; synthesis merges the Gray and binary top bits, which are equal, into write_pointer[4]"

[[crossing]]
scheme = "qualified"
from = ["u_host_fifo.g_word*.memory"]
reason = "host FIFO words, read only after the synchronised write pointer shows them written"

# Release 1.1 targets for power at the workload and hold margin, kept by release 1.3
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
# The patched copy's runs carry +cases=, whose folder the run's name leaves out
workload = "test=workload,cases="

[decks]
# The kit's extra rules are left out, as at a release of over 10,000 cells. On the routed block
# (run route-1) four of the six extra decks found no marker, and the front-end extra rules and the
# latch-up rules (LU.c, LU.c1) had not finished after 180 minutes on one thread.
extra_rules = false
