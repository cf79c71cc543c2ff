[tasks]
prove_whole whole rtl
cover cover_mode rtl
prove_order order rtl
cover_order cover_mode order_source rtl
fault_publish whole fault publish_early
fault_fill_publish whole fault fill_publish_early
fault_order order fault compare_each_cycle

[options]
whole: mode bmc
whole: depth 26
order: mode prove
order: depth 6
cover_mode: mode cover
cover_mode: depth 24
fault: mode bmc
fault: depth 26

[engines]
smtbmc z3

[script]
read_verilog sg13g2_slgcp_1.v
whole: read_slang -D COUNT_2048 -D CHECK_WHOLE req_cdc.sv dob_req_cdc.sv dob_pkg.sv dob_mem_mgr.sv dob_rst_sync.sv dob_sync.sv dob_icg.sv --top req_cdc
cover: read_slang -D COUNT_2048 req_cdc.sv dob_req_cdc.sv dob_pkg.sv dob_mem_mgr.sv dob_rst_sync.sv dob_sync.sv dob_icg.sv --top req_cdc
order: read_slang -D COUNT_2048 -D FREE_DONE -D CHECK_ORDER req_cdc.sv dob_req_cdc.sv dob_pkg.sv dob_mem_mgr.sv dob_rst_sync.sv dob_sync.sv dob_icg.sv --top req_cdc
order_source: read_slang -D COUNT_2048 -D FREE_DONE req_cdc.sv dob_req_cdc.sv dob_pkg.sv dob_mem_mgr.sv dob_rst_sync.sv dob_sync.sv dob_icg.sv --top req_cdc
prep -flatten -top req_cdc

# Each entry gate latches the race input, which the harness holds equal
# to the gate enable except at the race edge
rename -enumerate -pattern race_latch_0_% w:dut.g_entry?0?.u_entry_gate.u_cell.enable_latched %ci1:+[Q] w:* %d
connect -port race_latch_0_0 D race_gate[0]
rename -enumerate -pattern race_latch_1_% w:dut.g_entry?1?.u_entry_gate.u_cell.enable_latched %ci1:+[Q] w:* %d
connect -port race_latch_1_0 D race_gate[1]
rename -enumerate -pattern race_latch_2_% w:dut.g_entry?2?.u_entry_gate.u_cell.enable_latched %ci1:+[Q] w:* %d
connect -port race_latch_2_0 D race_gate[2]
rename -enumerate -pattern race_latch_3_% w:dut.g_entry?3?.u_entry_gate.u_cell.enable_latched %ci1:+[Q] w:* %d
connect -port race_latch_3_0 D race_gate[3]
rename -enumerate -pattern race_latch_4_% w:dut.g_entry?4?.u_entry_gate.u_cell.enable_latched %ci1:+[Q] w:* %d
connect -port race_latch_4_0 D race_gate[4]
rename -enumerate -pattern race_latch_5_% w:dut.g_entry?5?.u_entry_gate.u_cell.enable_latched %ci1:+[Q] w:* %d
connect -port race_latch_5_0 D race_gate[5]
rename -enumerate -pattern race_latch_6_% w:dut.g_entry?6?.u_entry_gate.u_cell.enable_latched %ci1:+[Q] w:* %d
connect -port race_latch_6_0 D race_gate[6]
rename -enumerate -pattern race_latch_7_% w:dut.g_entry?7?.u_entry_gate.u_cell.enable_latched %ci1:+[Q] w:* %d
connect -port race_latch_7_0 D race_gate[7]
rename -enumerate -pattern race_fill_latch_0_% w:dut.g_fill_entry?0?.u_entry_gate.u_cell.enable_latched %ci1:+[Q] w:* %d
connect -port race_fill_latch_0_0 D race_fill_gate[0]
rename -enumerate -pattern race_fill_latch_1_% w:dut.g_fill_entry?1?.u_entry_gate.u_cell.enable_latched %ci1:+[Q] w:* %d
connect -port race_fill_latch_1_0 D race_fill_gate[1]
rename -enumerate -pattern race_fill_latch_2_% w:dut.g_fill_entry?2?.u_entry_gate.u_cell.enable_latched %ci1:+[Q] w:* %d
connect -port race_fill_latch_2_0 D race_fill_gate[2]
rename -enumerate -pattern race_fill_latch_3_% w:dut.g_fill_entry?3?.u_entry_gate.u_cell.enable_latched %ci1:+[Q] w:* %d
connect -port race_fill_latch_3_0 D race_fill_gate[3]
rename -enumerate -pattern race_fill_latch_4_% w:dut.g_fill_entry?4?.u_entry_gate.u_cell.enable_latched %ci1:+[Q] w:* %d
connect -port race_fill_latch_4_0 D race_fill_gate[4]
rename -enumerate -pattern race_fill_latch_5_% w:dut.g_fill_entry?5?.u_entry_gate.u_cell.enable_latched %ci1:+[Q] w:* %d
connect -port race_fill_latch_5_0 D race_fill_gate[5]
rename -enumerate -pattern race_fill_latch_6_% w:dut.g_fill_entry?6?.u_entry_gate.u_cell.enable_latched %ci1:+[Q] w:* %d
connect -port race_fill_latch_6_0 D race_fill_gate[6]
rename -enumerate -pattern race_fill_latch_7_% w:dut.g_fill_entry?7?.u_entry_gate.u_cell.enable_latched %ci1:+[Q] w:* %d
connect -port race_fill_latch_7_0 D race_fill_gate[7]

# The ordering proof starts from the synchronized write pointers
order: cutpoint w:dut.write_gray_seen w:dut.fill_write_gray_seen
order_source: cutpoint w:dut.write_gray_seen w:dut.fill_write_gray_seen

# Gated clocks become enables on the merged edge sequence
formalff -declockgate
formalff -declockgate
dffunmap

# Each pointer register drives the flop input, and the logic reads the
# race input, which the harness holds equal to it except after the race
# edge, where each bit may keep its old value
rename -enumerate -pattern race_write_ptr_cell_% w:dut.write_ptr %ci1:+[Q] w:* %d
delete -input w:flop_write_ptr
connect -port race_write_ptr_cell_0 Q flop_write_ptr
connect -set dut.write_ptr race_write_ptr
rename -enumerate -pattern race_write_gray_cell_% w:dut.write_gray %ci1:+[Q] w:* %d
delete -input w:flop_write_gray
connect -port race_write_gray_cell_0 Q flop_write_gray
connect -set dut.write_gray race_write_gray
rename -enumerate -pattern race_fill_write_ptr_cell_% w:dut.fill_write_ptr %ci1:+[Q] w:* %d
delete -input w:flop_fill_write_ptr
connect -port race_fill_write_ptr_cell_0 Q flop_fill_write_ptr
connect -set dut.fill_write_ptr race_fill_write_ptr
rename -enumerate -pattern race_fill_write_gray_cell_% w:dut.fill_write_gray %ci1:+[Q] w:* %d
delete -input w:flop_fill_write_gray
connect -port race_fill_write_gray_cell_0 Q flop_fill_write_gray
connect -set dut.fill_write_gray race_fill_write_gray

[files]
req_cdc.sv
../tests/models/sg13g2_slgcp_1.v
../build/sense_dob/r115/src/rtl/dob_pkg.sv
../build/sense_dob/r115/src/rtl/dob_mem_mgr.sv
../build/sense_dob/r115/src/rtl/dob_rst_sync.sv
../build/sense_dob/r115/src/rtl/dob_sync.sv
../build/sense_dob/r115/src/rtl/dob_icg.sv
rtl: ../build/sense_dob/r115/src/rtl/dob_req_cdc.sv
publish_early: dob_req_cdc.sv ../build/sense_dob/formal/faults/r115_publish_early/dob_req_cdc.sv
fill_publish_early: dob_req_cdc.sv ../build/sense_dob/formal/faults/r115_fill_publish_early/dob_req_cdc.sv
compare_each_cycle: dob_req_cdc.sv ../build/sense_dob/formal/faults/r115_compare_each_cycle/dob_req_cdc.sv
