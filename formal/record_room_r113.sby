[tasks]
prove design rtl
cover design rtl
cover_reset design rtl
fault_room_wide fault room_wide
fault_slots_over fault_slots slots_over

[options]
prove: mode prove
prove: depth 3
cover: mode cover
cover: depth 6
cover_reset: mode cover
cover_reset: depth 8
fault: mode bmc
fault: depth 6
fault_slots: mode bmc
fault_slots: depth 6

[engines]
smtbmc z3

[script]
read_verilog sg13g2_slgcp_1.v
prove: read_slang -D FILL_QUEUE -D RING_256 -D CQ_SLOTS_8 -D CHECK_ROOM -D CHECK_SUPPORT dob_pkg.sv record_room.sv dob_merge_window.sv dob_tracker.sv dob_icg.sv --top record_room
cover: read_slang -D FILL_QUEUE -D RING_256 -D CQ_SLOTS_8 -D WARM_START dob_pkg.sv record_room.sv dob_merge_window.sv dob_tracker.sv dob_icg.sv --top record_room
cover_reset: read_slang -D FILL_QUEUE -D RING_256 -D CQ_SLOTS_8 dob_pkg.sv record_room.sv dob_merge_window.sv dob_tracker.sv dob_icg.sv --top record_room
fault: read_slang -D FILL_QUEUE -D RING_256 -D CQ_SLOTS_8 -D WARM_START -D CHECK_ROOM dob_pkg.sv record_room.sv dob_merge_window.sv dob_tracker.sv dob_icg.sv --top record_room
fault_slots: read_slang -D FILL_QUEUE -D RING_256 -D CQ_SLOTS_8 -D WARM_START -D CHECK_SUPPORT dob_pkg.sv record_room.sv dob_merge_window.sv dob_tracker.sv dob_icg.sv --top record_room
prep -flatten -top record_room

# The window's entries choose which word drains and whether it is a
# discard, and the tracker's macros hold the records. Both are cut free,
# since the room depends only on when words drain and records retire.
cutpoint w:u_window.select w:u_window.cancel w:u_window.entry_discard
formalff -declockgate

[files]
record_room.sv
../build/sense_dob/r113/src/rtl/dob_pkg.sv
../build/sense_dob/r113/src/rtl/dob_merge_window.sv
../build/sense_dob/r113/src/rtl/dob_icg.sv
../tests/models/sg13g2_slgcp_1.v
rtl: ../build/sense_dob/r113/src/rtl/dob_tracker.sv
room_wide: dob_tracker.sv ../build/sense_dob/formal/faults/r113_room_wide/dob_tracker.sv
slots_over: dob_tracker.sv ../build/sense_dob/formal/faults/r113_slots_over/dob_tracker.sv
