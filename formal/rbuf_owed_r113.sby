[tasks]
prove design rbuf_rtl events_rtl
prove_delay design rbuf_rtl events_rtl
cover design rbuf_rtl events_rtl
fault_launch fault launch_ungated events_rtl
fault_wrap fault launch_ungated events_rtl
fault_settle fault launch_ungated events_rtl
fault_delay fault launch_ungated events_rtl
fault_edges fault launch_ungated events_rtl
fault_balance fault send_early events_rtl
fault_collect fault rbuf_rtl owed_ignored
fault_fill_launch fault fill_launch_ungated events_rtl
fault_fill_delay fault fill_launch_ungated events_rtl
fault_fill_count fault fill_uncounted events_rtl
fault_fill_both fault fill_single events_rtl

[options]
prove: mode prove
prove_delay: mode prove
cover: mode cover
fault: mode prove
prove: depth 12
prove_delay: depth 12
cover: depth 12
fault: depth 12

[engines]
smtbmc z3

[script]
read_verilog -lib sg13g2_slgcp_1.v
prove: read_slang -D FILL_PATH -D CHECK_GATE -D CHECK_WRAP -D CHECK_FLIGHT -D CHECK_BALANCE -D CHECK_COLLECT rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
prove_delay: read_slang -D FILL_PATH -D CHECK_GATE -D CHECK_WRAP -D CHECK_DELAY -D CHECK_EDGES -D CHECK_SETTLE rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
cover: read_slang -D FILL_PATH -D CHECK_GATE -D CHECK_WRAP -D CHECK_FLIGHT -D CHECK_BALANCE -D CHECK_COLLECT -D CHECK_DELAY -D CHECK_EDGES -D CHECK_SETTLE rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_launch: read_slang -D FILL_PATH -D CHECK_GATE rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_wrap: read_slang -D FILL_PATH -D CHECK_WRAP rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_settle: read_slang -D FILL_PATH -D CHECK_SETTLE rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_delay: read_slang -D FILL_PATH -D CHECK_DELAY rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_edges: read_slang -D FILL_PATH -D CHECK_EDGES rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_balance: read_slang -D FILL_PATH -D CHECK_BALANCE rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_collect: read_slang -D FILL_PATH -D CHECK_COLLECT rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_fill_launch: read_slang -D FILL_PATH -D CHECK_GATE rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_fill_delay: read_slang -D FILL_PATH -D CHECK_DELAY rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_fill_count: read_slang -D FILL_PATH -D CHECK_BALANCE rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_fill_both: read_slang -D FILL_PATH -D CHECK_BALANCE rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
prep -top rbuf_owed

# Memory side, both synchronized write pointers, the fill entries and
# captured data cut free. The fill entries' gates then drive nothing.
cutpoint w:dut.publish_gray_seen w:dut.fill_write_gray_seen w:dut.fill_store w:dut.hold_data w:dut.hold_inject
opt_clean
cutpoint -blackbox

[files]
rbuf_owed.sv
../build/sense_dob/r113/src/rtl/dob_icg.sv
../build/sense_dob/r113/src/rtl/dob_sync.sv
../tests/models/sg13g2_slgcp_1.v
rbuf_rtl: ../build/sense_dob/r113/src/rtl/dob_rbuf.sv
launch_ungated: dob_rbuf.sv ../build/sense_dob/formal/faults/r113_rbuf_launch/dob_rbuf.sv
send_early: dob_rbuf.sv ../build/sense_dob/formal/faults/r113_rbuf_send/dob_rbuf.sv
fill_launch_ungated: dob_rbuf.sv ../build/sense_dob/formal/faults/r113_rbuf_fill_launch/dob_rbuf.sv
fill_uncounted: dob_rbuf.sv ../build/sense_dob/formal/faults/r113_rbuf_fill_count/dob_rbuf.sv
fill_single: dob_rbuf.sv ../build/sense_dob/formal/faults/r113_rbuf_fill_both/dob_rbuf.sv
events_rtl: ../build/sense_dob/r113/src/rtl/dob_csr_events.sv
owed_ignored: dob_csr_events.sv ../build/sense_dob/formal/faults/r113_events_owed/dob_csr_events.sv
