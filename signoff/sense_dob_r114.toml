# ============================================================
# sense_dob_r114.toml  Release 1.14 sign-off configuration
# ============================================================

# Release 1.14 is release 1.13's function at 140 MHz, laid out anew in
# release 1.5's outline with the same limits and feed points. Its sources
# are release 1.13's patched copy that make r113-src writes under build/,
# and its netlist is that copy synthesized at 7.142 ns.
include = ["signoff/sense_dob.limits.toml", "signoff/power_sources_1_5.toml"]
design  = "build/sense_dob/r113/src/design.json"

[vars]
layout = "build/sense_dob/r114/final/sense_dob.def"

# The locked cell count is a ceiling on the synthesized netlist, twice the
# requirements' estimate of 32,000. A size ratio of 0.75 holds the netlist
# to 48,000 cells, 1.5 times that estimate.
[limits]
size_ratio = 0.75

[files]
synth = "build/sense_dob/r114/synth/sense_dob.v"
def   = "$layout"
gds   = "build/sense_dob/r114/final/sense_dob.gds"

# ------------------------------------------------------------
# Goals of release 1.14
# ------------------------------------------------------------

# Release 1.5's die: 1,855.81 x 1,329.90 um
[[goal]]
figure = "die_area_um2"
max    = 2468100

# Power on the sign-off workload, release 1.5's goal in the same outline,
# release 1.3's target of 75.1 mW. The eight completion slots add 100
# registers to release 1.10's 12,758, each slot behind a clock gate that
# opens only when a record is fetched.
[[goal]]
figure = "power_mw"
max    = 75.1

# Standard-cell area: the layout's growth over the synthesized cells,
# 1.342 for release 1.8's netlist in release 1.9's flow (1,102,268 um2
# from 821,036 um2, run 18), on release 1.14's 908,222 um2 (1,584,799
# less the eight macros' 676,577), and 2% on that
[[goal]]
figure = "cell_area_um2"
max    = 1243200

# Placed instances with spares, their ties and fill apart, recorded
# with no bound. placed_cells counts the spare set of flow/spares_1_3.txt
# too: 318 spares and 94 ties.
[[goal]]
figure = "placed_instances_no_spares"
value  = "placed_cells - 412"

# The bench again with the internal monitors bound into the RTL: the
# port-to-buffer latency and the peer reset watch registers. The design
# bench may not reach inside, and a netlist has nothing to bind to, so
# they stand in a bench of their own. The mutant check reads the RTL as
# one flat module, which leaves them unbound there.
[[extra_bench]]
top       = "sense_dob_tb"
timescale = "1ns/1ps"
files     = ["build/sense_dob/r113/src/model/dob_model_pkg.sv",
             "build/sense_dob/r113/src/tb/dob_tb_pkg.sv",
             "build/sense_dob/r113/src/tb/dob_rep_agent.sv",
             "build/sense_dob/r113/src/tb/dob_mem_agent.sv",
             "build/sense_dob/r113/src/tb/dob_csr_agent.sv",
             "build/sense_dob/r113/src/tb/dob_path_monitor.sv",
             "build/sense_dob/r113/src/tb/dob_watch_check.sv",
             "build/sense_dob/r113/src/tb/dob_binds.sv",
             "build/sense_dob/r113/src/tb/dob_tests_pkg.sv",
             "build/sense_dob/r113/src/tb/sense_dob_tb.sv"]
plusargs  = ["+test=workload",
             "+test=single_stream",
             "+test=mixed",
             "+test=vote",
             "+test=errors",
             "+test=stops",
             "+test=resets",
             "+test=csr",
             "+test=count_sat",
             "+test=overflow",
             "+test=stop_clear",
             "+test=backpressure"]

# The disagreement-to-request limit of five core cycles, the largest count
# that any run of the design bench prints
[[goal]]
figure = "bench_max_resync_cycles"
max    = 5

# Stops in which the write buffer took a word on the closing edge and a
# memory reset followed, the case of spec section 15.1
[[goal]]
figure = "bench_closing_accepts"
min    = 1

# The block holds over 10,000 cells, so the decks run the release rules.
[decks]
extra_rules = false

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# ------------------------------------------------------------
# Port budgets of the project's own choice, drivers and loads
# ------------------------------------------------------------

[[timing.port]]
name      = "lock_*"
modes     = ["func"]
input_ns  = [0.5, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = "stop_*_ack"
modes     = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = "cfg_phase"
modes     = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.5, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.5, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------
# Structure by design
# ------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["mem_awid", "mem_awlen", "mem_awsize", "mem_awburst", "mem_wstrb", "mem_wlast",
          "mem_awaddr[0]", "mem_awaddr[1]", "mem_awaddr[2]"]
reason = "every memory write is one full, aligned 8-byte beat on ID 0, as the interface specifies"

[[allow]]
what   = "unread_input"
names  = ["rep0_wlast", "rep1_wlast", "rep2_wlast"]
reason = "the replica ports count write beats against AWLEN, so WLAST is not used"

[[allow]]
what   = "unread_input"
names  = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "the configuration registers are word addressed, and address bits 1 and 0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]"]
reason = "the configuration registers store write data bits 7 to 0 and 31 only"

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["stop_core_req", "stop_mem_req"]
to     = ["u_clk_ctrl.u_core_stop_sync.sync_stage1", "u_clk_ctrl.u_mem_stop_sync.sync_stage1"]
reason = "the chip clock unit's stop requests are asynchronous and enter a two-flop synchronizer on their domain's free-running root"

[[crossing]]
scheme = "synchroniser"
from   = ["u_wbuf.attr_write_gray", "u_wbuf.attr_read_gray", "u_wbuf.publish_gray", "u_wbuf.read_gray",
          "u_req_cdc.write_gray", "u_req_cdc.read_gray", "u_rbuf.publish_gray", "u_rbuf.read_gray",
          "u_mem_mgr.cmp_write_gray", "u_mem_mgr.cmp_read_gray",
          "u_req_cdc.fill_write_gray", "u_req_cdc.fill_read_gray", "u_rbuf.fill_write_gray", "u_rbuf.fill_read_gray"]
reason = "buffer and FIFO pointers in Gray code, one bit changing a step, each through the two-flop synchronizer of the reading side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mem_mgr.discard"]
to     = ["u_mem_mgr.u_drained_sync.sync_stage1"]
reason = "the drain flag is a level held until nothing is outstanding, read on clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_wbuf.g_attr[*].entry_value"]
reason = "attribute FIFO words are written on clk_core and read on clk_mem only after their write pointer has crossed"

[[crossing]]
scheme = "qualified"
from   = ["u_req_cdc.g_entry[*].entry_value"]
reason = "request FIFO words are written on clk_core and read on clk_mem only after their write pointer has crossed"

[[crossing]]
scheme = "qualified"
from   = ["u_req_cdc.g_fill_entry[*].entry_value"]
reason = "fill request words are written on clk_core and read on clk_mem only after their write pointer has crossed"

[[crossing]]
scheme = "qualified"
from   = ["u_rbuf.g_fill_entry[*].entry_value"]
reason = "fill data words are written on clk_mem and read on clk_core only after their write pointer has crossed"

[[crossing]]
scheme = "qualified"
from   = ["u_mem_mgr.cmp_entry"]
reason = "completion entries are written on clk_mem and read on clk_core only after their write pointer has crossed"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_mem_n"]
to     = ["u_mem_mgr.u_mem_peer_sync.sync_stage1", "u_mem_mgr.u_core_peer_sync.sync_stage1"]
reason = "each side watches the other domain's reset port with a two-flop synchronizer on its own free-running root"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_core_n", "rst_mem_n"]
to     = ["u_mem_mgr.u_mem_peer_sync.sync_stage2", "u_mem_mgr.u_core_peer_sync.sync_stage2",
          "u_mem_mgr.core_isolated", "u_mem_mgr.mem_isolated",
          "u_mem_mgr.core_clear_req", "u_mem_mgr.mem_clear_req"]
reason = "the watch registers are reset by the OR of both reset ports, which also releases them, and each already holds its reset value at that release, so no synchronizer is needed"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_mem_n", "u_mem_mgr.core_clear_req", "u_mem_mgr.mem_clear_req"]
reason = "the resets assert at once and release through the rst_stage1 and rst_stage2 synchronizers of their domain, and the crossing clears through one synchronizer a side fed by the OR of both clear requests"

# ------------------------------------------------------------
# Faults of the new logic
# ------------------------------------------------------------

# Release 1.6's faults of COUNT_SAT, the owed corrected count and
# OVERFLOW, as patches of this copy, the ID fault at release 1.10's
# revision, and the new register's clear.
[[fault]]
patch = "tests/faults/r113_count_sat_sat_at_max.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r113_count_sat_w1c_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r113_count_sat_irq_ignores_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r113_corr_owed_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r113_corr_owed_any_correction.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r113_corr_send_with_pulse.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r113_corr_send_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r113_overflow_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r113_overflow_single_event.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r113_window_second_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r113_overflow_w1c_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r113_overflow_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r113_overflow_clear_after.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r113_overflow_memory_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r113_overflow_core_reset_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r113_owed_count_logged.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r113_id_revision.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r113_write_owned_kept.patch"
fails = "bench"

# ------------------------------------------------------------
# Faults of the release 1.9 mends
# ------------------------------------------------------------

# Each reverts one mend in a line or a few. The vote and port faults
# show in test=vote, the flow-control faults in test=backpressure.

# Open write bursts never compared: a replica silent or late on AW
# stalls the others unflagged
[[fault]]
patch = "tests/faults/r113_burst_vote_off.patch"
fails = "bench:run/test=vote"

# A lone AR held a cycle in the AR register again: a replica one cycle
# late on AR is taken two cycles late and flagged
[[fault]]
patch = "tests/faults/r113_lone_ar_held.patch"
fails = "bench:run/test=vote"

# First W beats taken without a free write tag: a read behind writes
# waits for BREADY
[[fault]]
patch = "tests/faults/r113_first_beat_tag_ungated.patch"
fails = "bench:run/test=backpressure"

# A read buffer control error without FATAL: csr_irq stays low with the
# reset enables
[[fault]]
patch = "tests/faults/r113_rbuf_ctrl_not_fatal.patch"
fails = "bench:run/test=errors"

# Fills wait for a beat of read buffer room and reserve it, as when fill
# data shared the read buffer
[[fault]]
patch = "tests/faults/r113_fill_waits_for_read_room.patch"
fails = "bench:run/test=backpressure"

# Fills wait behind a read that waits for read buffer room
[[fault]]
patch = "tests/faults/r113_fill_behind_waiting_read.patch"
fails = "bench:run/test=backpressure"

# The head request's count compared modulo 1,024 in every cycle: a read
# that waits while over 512 words complete is never issued
[[fault]]
patch = "tests/faults/r113_ordered_not_remembered.patch"
fails = "bench:run/test=backpressure"

# The request FIFO pointer stepped by the push in the edge of the entry
# write. Only the crossing race harness sees it, with the reset just after
# the forced edge. The harness runs on the planted copy directly, since
# make would rebuild the copy from the project's patches.
[[fault]]
patch   = "tests/faults/r113_request_pointer_at_push.patch"
command = "bash tools/run_crossing_race.sh build/crossing_race/fault_r114 build/sense_dob/r113/src/design.json +after"
says    = "matches no request pushed whole"

# ------------------------------------------------------------
# Faults of the release 1.10 mend
# ------------------------------------------------------------

# The AR wait judged against the replicas admitted now: a replica flagged
# while the vote waits for its own AR leaves the other two with a fatal
# error
[[fault]]
patch = "tests/faults/r113_wait_across_flag.patch"
fails = "bench:run/test=vote"

# ------------------------------------------------------------
# Fault of the eight completion slots
# ------------------------------------------------------------

# The four-slot fetch is not planted here. At 7.142 ns it shows only
# once a phase of the sustained stream brings the fetch into step with
# the record writes, which the four-state runs do and this check's
# two-state simulator does not on the same stimulus. make
# r114-bench-on-r110 runs release 1.10's RTL four-state instead, which
# has the four slots and differs from this copy otherwise in ID alone.

# ------------------------------------------------------------
# Faults of the configuration port's reset
# ------------------------------------------------------------

# csr_bvalid, then csr_rvalid, left out of the core reset: a response
# that waits for its ready when the core reset comes stays up through the
# reset and after it. test=resets takes a core reset while each waits.
[[fault]]
patch = "tests/faults/r113_csr_bvalid_reset_kept.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/r113_csr_rvalid_reset_kept.patch"
fails = "bench:run/test=resets"
