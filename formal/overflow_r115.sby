[tasks]
prove design csr_rtl events_rtl
cover design csr_rtl events_rtl
fault_never fault never_set events_rtl
fault_later fault later_ignored events_rtl
fault_single fault single_sets events_rtl
fault_kept fault clear_ignored events_rtl
fault_clear fault clear_wins events_rtl
fault_more fault csr_rtl more_never
fault_restart fault csr_rtl more_kept
fault_reset fault reset_sets events_rtl
fault_read fault read_zero events_rtl

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 16
fault: mode bmc
fault: depth 10

[engines]
smtbmc z3

[script]
read_verilog sg13g2_slgcp_1.v
design: read_slang -D CHECK_OVERFLOW -D CHECK_SUPPORT overflow.sv dob_csr.sv dob_csr_events.sv dob_icg.sv --top overflow
fault: read_slang -D CHECK_OVERFLOW overflow.sv dob_csr.sv dob_csr_events.sv dob_icg.sv --top overflow
prep -flatten -top overflow

# clk_cfg becomes an enable on clk_core
formalff -declockgate

[files]
overflow.sv
../build/sense_dob/r115/src/rtl/dob_icg.sv
../tests/models/sg13g2_slgcp_1.v
csr_rtl: ../build/sense_dob/r115/src/rtl/dob_csr.sv
never_set: dob_csr.sv ../build/sense_dob/formal/faults/r115_never/dob_csr.sv
later_ignored: dob_csr.sv ../build/sense_dob/formal/faults/r115_later/dob_csr.sv
single_sets: dob_csr.sv ../build/sense_dob/formal/faults/r115_single/dob_csr.sv
clear_ignored: dob_csr.sv ../build/sense_dob/formal/faults/r115_kept/dob_csr.sv
clear_wins: dob_csr.sv ../build/sense_dob/formal/faults/r115_clear/dob_csr.sv
reset_sets: dob_csr.sv ../build/sense_dob/formal/faults/r115_reset/dob_csr.sv
read_zero: dob_csr.sv ../build/sense_dob/formal/faults/r115_read/dob_csr.sv
events_rtl: ../build/sense_dob/r115/src/rtl/dob_csr_events.sv
more_never: dob_csr_events.sv ../build/sense_dob/formal/faults/r115_more/dob_csr_events.sv
more_kept: dob_csr_events.sv ../build/sense_dob/formal/faults/r115_restart/dob_csr_events.sv
