[tasks]
prove design rtl
cover design rtl
cover_reset design rtl
fault_write_owned fault write_owned
stopped_write_owned reset_bmc write_owned

[options]
prove: mode prove
prove: depth 3
cover: mode cover
cover: depth 8
cover_reset: mode cover
cover_reset: depth 32
reset_bmc: mode bmc
reset_bmc: depth 34
fault: mode bmc
fault: depth 8

[engines]
smtbmc z3

[script]
read_verilog sg13g2_slgcp_1.v
prove: read_slang -D DEPTH_256 -D FILL_QUEUE -D PUBLISH_LATE -D CHECK_OVERFLOW -D CHECK_UNDERFLOW -D CHECK_READY -D CHECK_SUPPORT wbuf_depth.sv dob_wbuf.sv dob_pkg.sv dob_mem_mgr.sv dob_rst_sync.sv dob_sync.sv dob_icg.sv --top wbuf_depth
cover: read_slang -D DEPTH_256 -D FILL_QUEUE -D PUBLISH_LATE -D WARM_START wbuf_depth.sv dob_wbuf.sv dob_pkg.sv dob_mem_mgr.sv dob_rst_sync.sv dob_sync.sv dob_icg.sv --top wbuf_depth
cover_reset: read_slang -D DEPTH_256 -D FILL_QUEUE -D PUBLISH_LATE wbuf_depth.sv dob_wbuf.sv dob_pkg.sv dob_mem_mgr.sv dob_rst_sync.sv dob_sync.sv dob_icg.sv --top wbuf_depth
fault_write_owned: read_slang -D DEPTH_256 -D FILL_QUEUE -D PUBLISH_LATE -D WARM_START -D CHECK_UNDERFLOW wbuf_depth.sv dob_wbuf.sv dob_pkg.sv dob_mem_mgr.sv dob_rst_sync.sv dob_sync.sv dob_icg.sv --top wbuf_depth
stopped_write_owned: read_slang -D DEPTH_256 -D FILL_QUEUE -D PUBLISH_LATE -D CHECK_UNDERFLOW wbuf_depth.sv dob_wbuf.sv dob_pkg.sv dob_mem_mgr.sv dob_rst_sync.sv dob_sync.sv dob_icg.sv --top wbuf_depth
prep -flatten -top wbuf_depth

# Gated clocks become enables on the merged edge sequence. The second
# pass takes the register gates that hang below the domain gates.
formalff -declockgate
formalff -declockgate

[files]
wbuf_depth.sv
../tests/models/sg13g2_slgcp_1.v
../build/sense_dob/r113/src/rtl/dob_pkg.sv
../build/sense_dob/r113/src/rtl/dob_mem_mgr.sv
../build/sense_dob/r113/src/rtl/dob_rst_sync.sv
../build/sense_dob/r113/src/rtl/dob_sync.sv
../build/sense_dob/r113/src/rtl/dob_icg.sv
rtl: ../build/sense_dob/r113/src/rtl/dob_wbuf.sv
write_owned: dob_wbuf.sv ../build/sense_dob/formal/faults/r113_write_owned/dob_wbuf.sv
