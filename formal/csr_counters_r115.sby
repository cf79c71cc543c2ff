[tasks]
prove design from_reset
cover design from_reset
cross design
fault_wrap fault
fault_strobe fault
fault_sat fault
fault_fatal fault

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 12
cross: mode cover
cross: depth 4
fault: mode prove
fault: depth 4

[engines]
smtbmc z3

[script]
from_reset: read_slang -D CHECK_MONOTONIC -D CHECK_VALUE -D CHECK_SAT -D CHECK_FATAL csr_counters.sv dob_csr.sv --top csr_counters
cross: read_slang -D CHECK_MONOTONIC -D CHECK_VALUE -D CHECK_SAT -D CHECK_FATAL -D PRESET_COUNTS csr_counters.sv dob_csr.sv --top csr_counters
fault_wrap: read_slang -D PRESET_COUNTS -D CHECK_MONOTONIC csr_counters.sv dob_csr.sv --top csr_counters
fault_strobe: read_slang -D PRESET_COUNTS -D CHECK_VALUE csr_counters.sv dob_csr.sv --top csr_counters
fault_sat: read_slang -D PRESET_COUNTS -D CHECK_SAT csr_counters.sv dob_csr.sv --top csr_counters
fault_fatal: read_slang -D CHECK_FATAL csr_counters.sv dob_csr.sv --top csr_counters
prep -top csr_counters

[files]
csr_counters.sv
design: ../build/sense_dob/r115/src/rtl/dob_csr.sv
fault_wrap: dob_csr.sv ../build/sense_dob/formal/faults/r115_csr_wrap/dob_csr.sv
fault_strobe: dob_csr.sv ../build/sense_dob/formal/faults/r115_csr_strobe/dob_csr.sv
fault_sat: dob_csr.sv ../build/sense_dob/formal/faults/r115_csr_sat/dob_csr.sv
fault_fatal: dob_csr.sv ../build/sense_dob/formal/faults/r115_csr_fatal/dob_csr.sv
