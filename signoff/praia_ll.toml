include = "signoff/praia_ll.limits.toml"
design = "designs/praia_ll.json"

[files]
synth = "build/praia_ll/synth.v"
def = "build/praia_ll/final.def"
gds = "build/praia_ll/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/praia_ll.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/praia_ll.sdc"]

# register map and AHB responses, beside the project's testbench
[[extra_bench]]
top = "praia_regs_tb"
files = ["tests/regs/praia_regs_tb.sv"]
plusargs = ["+seed=1"]

# test mode, resets with every clock stopped, transmit scrambling and receive error counts
[[extra_bench]]
top = "praia_survivors_tb"
files = ["model/praia_model_pkg.sv", "tests/survivors/praia_survivors_tb.sv"]
plusargs = ["+test=capture", "+test=link"]

# the design review's directed runs of the first error sweep after reset
[[extra_bench]]
top = "praia_review_tb"
files = ["tests/review/praia_review_tb.sv"]
plusargs = ["+test=bound", "+test=nak", "+test=nak_last", "+test=repeats"]

# a BREAK received while the receive buffer is full, alone, in bursts and ahead of an OPEN that it cuts
[[extra_bench]]
top = "praia_break_full_tb"
files = ["tests/break_full/praia_break_full_tb.sv"]
plusargs = ["+test=full", "+test=repeat", "+test=flood", "+test=splice"]

# late answers to an OPEN that a BREAK or stop has ended
[[extra_bench]]
top = "praia_open_answer_tb"
files = ["tests/open_answer/praia_open_answer_tb.sv"]
plusargs = ["+test=break", "+test=credit", "+test=stop", "+test=early", "+test=early_phy15"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "praia_quad"
lef = "build/praia_quad/views/praia_quad.lef"
gds = "build/praia_quad/views/praia_quad.gds"
lib = { slow = "build/praia_quad/views/praia_quad_slow.lib", typical = "build/praia_quad/views/praia_quad_typ.lib", fast = "build/praia_quad/views/praia_quad_fast.lib" }

# shift: every input moves on the scan clock's falling edge, 18 to 22 ns after the tester's edge at the scan_clk pin,
# scan_out is strobed 10 ns before the next edge, and the functional outputs are masked. The SDC states this at the
# pin; the tile's budgets count from the mean arrival, which the tree puts up to 4.0 ns after the pin, so the window
# reads here as an input that may change from 18.0 ns and an output that may change 4.0 ns after the mean edge.
[[timing.port]]
name = ["scan_*", "phy_*", "rtr_*", "opn_*", "ahb_*", "irq", "core_clk", "hclk", "core_rst_n", "hresetn"]
modes = ["shift"]
input_ns = [18.0, 18.0]
output_ns = [4.0, 10.0]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS bit 0 tells SEQ from NONSEQ, which a slave that answers every transfer alike does not need"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["phy_rx_lock"]
modes = ["func"]
reason = "the top only wires lock to the partitions, whose own run judges their synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.req_h"]
reason = "register request, hclk to core; held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.ack_core", "u_ahb_regs.busy_core"]
reason = "register acknowledge and busy, core to hclk; held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_restart_seq.irq_level"]
reason = "interrupt level, core to hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.xfer_*"]
reason = "address and write data of a register access, held on hclk while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.rdata_core*"]
reason = "read data, held on core while the synchronized acknowledge is high"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["g_quad*"]
modes = ["func"]
reason = "each partition releases the core reset through its own synchronizer at its centre, which the partition's own crossings check judges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and releases through reset synchronizers at the top and in each partition; the hclk side watches it through its own"

# outline of release 2.0, derived at 53% and 54% by scripts/outline.py
[[goal]]
figure = "die_area_um2"
max = 8242965

# the tile's power on the workload at the typical corner
[[goal]]
figure = "power_mw"
max = 400
