[tasks]
prove design rbuf_rtl events_rtl
cover design rbuf_rtl events_rtl
fault_launch fault launch_ungated events_rtl
fault_wrap fault launch_ungated events_rtl
fault_settle fault launch_ungated events_rtl
fault_delay fault launch_ungated events_rtl
fault_edges fault launch_ungated events_rtl
fault_balance fault send_early events_rtl
fault_collect fault rbuf_rtl owed_ignored

[options]
prove: mode prove
cover: mode cover
fault: mode prove
depth 12

[engines]
smtbmc z3

[script]
read_verilog -lib sg13g2_slgcp_1.v
design: read_slang -D CHECK_GATE -D CHECK_WRAP -D CHECK_BALANCE -D CHECK_COLLECT -D CHECK_DELAY -D CHECK_EDGES -D CHECK_SETTLE rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_launch: read_slang -D CHECK_GATE rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_wrap: read_slang -D CHECK_WRAP rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_settle: read_slang -D CHECK_SETTLE rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_delay: read_slang -D CHECK_DELAY rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_edges: read_slang -D CHECK_EDGES rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_balance: read_slang -D CHECK_BALANCE rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
fault_collect: read_slang -D CHECK_COLLECT rbuf_owed.sv dob_rbuf.sv dob_csr_events.sv dob_icg.sv dob_sync.sv --top rbuf_owed
prep -top rbuf_owed

# Memory side and captured data cut free
cutpoint w:dut.publish_gray_seen w:dut.hold_data w:dut.hold_inject
cutpoint -blackbox

[files]
rbuf_owed.sv
../build/sense_dob/eco2/src/rtl/dob_icg.sv
../build/sense_dob/eco2/src/rtl/dob_sync.sv
../tests/models/sg13g2_slgcp_1.v
rbuf_rtl: ../build/sense_dob/eco2/src/rtl/dob_rbuf.sv
launch_ungated: dob_rbuf.sv ../build/sense_dob/formal/faults/rbuf_launch/dob_rbuf.sv
send_early: dob_rbuf.sv ../build/sense_dob/formal/faults/rbuf_send/dob_rbuf.sv
events_rtl: ../build/sense_dob/eco2/src/rtl/dob_csr_events.sv
owed_ignored: dob_csr_events.sv ../build/sense_dob/formal/faults/events_owed/dob_csr_events.sv
