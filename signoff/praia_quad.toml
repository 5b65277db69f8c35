include = "signoff/praia_quad.limits.toml"
design = "designs/praia_quad.json"

[files]
synth = "build/praia_quad/synth.v"
def = "build/praia_quad/final.def"
gds = "build/praia_quad/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/praia_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/praia_quad.sdc"]

# the tile's bench of test mode, resets with every clock stopped, transmit scrambling and receive error counts,
# which reaches the partition as the main bench does, through praia_ll
[[extra_bench]]
top = "praia_survivors_tb"
files = ["rtl/praia_sram_1p256x32.sv", "rtl/praia_ahb_regs.sv", "rtl/praia_err_counters.sv", "rtl/praia_open_arbiter.sv",
         "rtl/praia_restart_seq.sv", "rtl/praia_ring_head.sv", "rtl/praia_ring_turn.sv", "rtl/praia_ll.sv",
         "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "model/praia_model_pkg.sv",
         "tests/survivors/praia_survivors_tb.sv"]
plusargs = ["+test=capture", "+test=link"]

# the design review's directed runs of the first error sweep after reset, which reach the partition
# through praia_ll as the main bench does
[[extra_bench]]
top = "praia_review_tb"
files = ["rtl/praia_sram_1p256x32.sv", "rtl/praia_ahb_regs.sv", "rtl/praia_err_counters.sv", "rtl/praia_open_arbiter.sv",
         "rtl/praia_restart_seq.sv", "rtl/praia_ring_head.sv", "rtl/praia_ring_turn.sv", "rtl/praia_ll.sv",
         "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "tests/review/praia_review_tb.sv"]
plusargs = ["+test=bound", "+test=nak", "+test=nak_last", "+test=repeats"]

# a BREAK received while the receive buffer is full, alone, in bursts and ahead of an OPEN that it cuts, which reaches
# the partition through praia_ll as the main bench does
[[extra_bench]]
top = "praia_break_full_tb"
files = ["rtl/praia_sram_1p256x32.sv", "rtl/praia_ahb_regs.sv", "rtl/praia_err_counters.sv", "rtl/praia_open_arbiter.sv",
         "rtl/praia_restart_seq.sv", "rtl/praia_ring_head.sv", "rtl/praia_ring_turn.sv", "rtl/praia_ll.sv",
         "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "tests/break_full/praia_break_full_tb.sv"]
plusargs = ["+test=full", "+test=repeat", "+test=flood", "+test=splice"]

# late answers to an OPEN that a BREAK or stop has ended, which reach the partition through praia_ll as the main
# bench does
[[extra_bench]]
top = "praia_open_answer_tb"
files = ["rtl/praia_sram_1p256x32.sv", "rtl/praia_ahb_regs.sv", "rtl/praia_err_counters.sv", "rtl/praia_open_arbiter.sv",
         "rtl/praia_restart_seq.sv", "rtl/praia_ring_head.sv", "rtl/praia_ring_turn.sv", "rtl/praia_ll.sv",
         "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "tests/open_answer/praia_open_answer_tb.sv"]
plusargs = ["+test=break", "+test=credit", "+test=stop", "+test=early", "+test=early_phy15"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# port budgets
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# PHY receive data, on its own recovered clock at the pin
[[timing.port]]
name = ["phy_rx_data*", "phy_rx_k*"]
modes = ["func"]
input_ns = [0.4, 2.7]
against = "pin"

# the PHY and the router are clocked 4.0 ns after the tile's pin, where the tree puts the port registers;
# hold assumes zero hold time and zero clock to output on the far side
[[timing.port]]
name = ["phy_tx_*", "phy_enable*"]
modes = ["func"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "rtr_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# control ring: half a cycle each side; the sender holds 0.2 ns for the skew between neighbours
[[timing.port]]
name = "ring_*"
input_ns = [0.0, 3.333]
output_ns = [-0.2, 3.333]

# shift: the tester's falling-edge window at the tile's pin, moved across the top's wire and trunk, and scan_out
# strobed 10 ns before the next edge; all from the clock pin
[[timing.port]]
name = ["scan_*", "phy_*", "rtr_*", "quad_id*", "core_rst_n"]
modes = ["shift"]
input_ns = [14.0, 26.0]
output_ns = [0.0, 10.0]
against = "pin"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["phy_rx_lock"]
to = ["*u_rx_clock_ctrl.u_raw_sync.*"]
reason = "the PHY's lock, asynchronous at the pin, into a two-flop synchronizer on the raw recovered clock that closes the gate"

[[crossing]]
scheme = "synchroniser"
from = ["phy_rx_lock"]
to = ["*u_rx_clock_ctrl.u_core_sync.*"]
reason = "the PHY's lock into the core side's own synchronizer, which forces a stop when the clock dies without clean cycles"

[[crossing]]
scheme = "synchroniser"
from = ["*u_elastic_buffer.write_gray*"]
reason = "Gray write pointer of the elastic buffer, rx to core"

[[crossing]]
scheme = "synchroniser"
from = ["*u_align_inserter.read_pointer_gray*"]
reason = "Gray read pointer of the elastic buffer, core to rx, for the full test"

[[crossing]]
scheme = "synchroniser"
from = ["*u_elastic_buffer.event_write_gray*", "*u_elastic_buffer.event_read_gray*"]
reason = "Gray write and read pointers of the event queue"

[[crossing]]
scheme = "synchroniser"
from = ["*u_elastic_buffer.error_gray*"]
reason = "rx error counts carried to core as four-bit Gray counts"

[[crossing]]
scheme = "synchroniser"
from = ["*u_rx_clock_ctrl.stop_request", "*u_rx_clock_ctrl.stop_command_q", "*u_rx_clock_ctrl.stop_ack"]
reason = "stop request from the raw rx side, stop command and acknowledge from the core side; each level is held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["*u_elastic_buffer.primitive_flag*", "*u_elastic_buffer.event_memory*"]
reason = "flop column and event words, written on rx and read on core only at entries that the synchronized Gray write pointers have passed"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_reset_sync.u_sync.*", "*u_rx_clock_ctrl.rx_reset_hold_n", "*u_rx_clock_ctrl.force_stop_n"]
modes = ["func"]
reason = "the core reset into the partition's reset synchronizer, and the stop and forced-stop resets into the rx and raw-clock reset synchronizers"

[[crossing]]
scheme = "static"
from = ["quad_id"]
reason = "tied at the top"

# outline of release 2.0, derived at 53% and 54% by scripts/outline.py
[[goal]]
figure = "die_area_um2"
max = 1885852
