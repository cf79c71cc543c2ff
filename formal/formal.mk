# ============================================================
# formal.mk  Release 1.2 counter and read buffer proofs
# ============================================================

# SymbiYosys resolves source paths from the folder it runs in, so the
# proofs run in formal/ and the .sby files name release 1.2's patched copy
# and the planted faults as ../build/sense_dob/...
FORMAL_DIR := $(BUILD)/formal
FAULT_SRC  := $(FORMAL_DIR)/faults

# $(1): proof, $(2): task. The run must pass.
define formal_pass
	@start=$$(date +%s); \
	cd formal && sby -f $(1).sby -d $(abspath $(FORMAL_DIR))/$(1)_$(2) $(2) > /dev/null; \
	status=$$?; \
	echo "$(1) $(2): $$(grep -o 'DONE (.*)' $(abspath $(FORMAL_DIR))/$(1)_$(2)/logfile.txt) in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
endef

# $(1): proof, $(2): task, $(3): label of the assertion that must fail,
# $(4): harness module when it is not named after the proof
define formal_fail
	@cd formal && sby -f $(1).sby -d $(abspath $(FORMAL_DIR))/$(1)_$(2) $(2) > /dev/null; \
	status=$$?; \
	test $$status -eq 2 \
	    || { echo "FAIL: $(1) $(2) ended with status $$status, not a failed assertion"; exit 1; }; \
	grep -q "failed assertion $(or $(4),$(1))\.$(3) " $(abspath $(FORMAL_DIR))/$(1)_$(2)/logfile.txt \
	    || { echo "FAIL: $(1) $(2) did not fail $(3)"; exit 1; }; \
	echo "PASS: $(1) $(2) rejected by $(3)"
endef

# ------------------------------------------------------------
# Proofs
# ------------------------------------------------------------

.PHONY: formal
formal: $(ECO2_DESIGN)
	@mkdir -p $(FORMAL_DIR)
	$(call formal_pass,csr_counters,prove)
	$(call formal_pass,csr_counters,cover)
	$(call formal_pass,csr_counters,cross)
	$(call formal_pass,rbuf_owed,prove)
	$(call formal_pass,rbuf_owed,cover)

# ------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------

# $(1): fault, $(2): source file, $(3): sed expression that must change
# exactly one line of the patched copy
plant = mkdir -p $(FAULT_SRC)/$(1) \
    && sed -e "$(3)" $(ECO2_SRC)/rtl/$(2) > $(FAULT_SRC)/$(1)/$(2) \
    && test "$$(diff $(ECO2_SRC)/rtl/$(2) $(FAULT_SRC)/$(1)/$(2) | grep -c '^>')" -eq 1

.PHONY: formal-fault
formal-fault: $(ECO2_DESIGN)
	# ERR_CORR_COUNT wraps instead of saturating
	$(call plant,csr_wrap,dob_csr.sv,s/corr_sum\[16\] ? 16'hFFFF : corr_sum\[15:0\]/corr_sum[15:0]/)
	# A counter write clears both bytes whatever the strobes
	$(call plant,csr_strobe,dob_csr.sv,s/(corr_count & ~byte_mask)/16'd0/)
	# A dropped resynchronization does not set COUNT_SAT
	$(call plant,csr_sat,dob_csr.sv,s/ | (|resync_lost);/;/)
	# Reads launch while a count is owed
	$(call plant,rbuf_launch,dob_rbuf.sv,s/ & ~back_corr_owed;/;/)
	# An owed count is settled in a cycle with a corrected pulse
	$(call plant,rbuf_send,dob_rbuf.sv,s/ & ~back_evt_pulse\[2\];/;/)
	# The collector does not count an owed codeword
	$(call plant,events_owed,dob_csr_events.sv,s/evt_pulse\[2\] | corr_owed/evt_pulse[2]/)
	$(call formal_fail,csr_counters,fault_wrap,corr_no_fall)
	$(call formal_fail,csr_counters,fault_strobe,corr_value)
	$(call formal_fail,csr_counters,fault_sat,count_sat)
	$(call formal_fail,rbuf_owed,fault_launch,owed_no_launch)
	$(call formal_fail,rbuf_owed,fault_wrap,owed_no_wrap)
	$(call formal_fail,rbuf_owed,fault_settle,owed_settled)
	$(call formal_fail,rbuf_owed,fault_delay,owed_delay)
	$(call formal_fail,rbuf_owed,fault_edges,owed_edges)
	$(call formal_fail,rbuf_owed,fault_balance,owed_balance)
	$(call formal_fail,rbuf_owed,fault_collect,owed_collected)

# ============================================================
# Release 1.6 OVERFLOW proof
# ============================================================

.PHONY: formal-r16
formal-r16: $(R16_DESIGN)
	@mkdir -p $(FORMAL_DIR)
	$(call formal_pass,overflow,prove)
	$(call formal_pass,overflow,cover)

# $(1): fault, $(2): source file, $(3): sed expression that must change
# exactly one line of release 1.6's patched copy
plant_r16 = mkdir -p $(FAULT_SRC)/$(1) \
    && sed -e "$(3)" $(R16_SRC)/rtl/$(2) > $(FAULT_SRC)/$(1)/$(2) \
    && test "$$(diff $(R16_SRC)/rtl/$(2) $(FAULT_SRC)/$(1)/$(2) | grep -c '^>')" -eq 1

.PHONY: formal-fault-r16
formal-fault-r16: $(R16_DESIGN)
	# OVERFLOW is set only by a clear that meets two events
	$(call plant_r16,r16_never,dob_csr.sv,s/info_overflow <= info_overflow | .*;/info_overflow <= info_overflow;/)
	# An event that meets a valid log does not set OVERFLOW
	$(call plant_r16,r16_later,dob_csr.sv,s/ | (info_valid & window_info_valid)//)
	# A single event into an empty log sets OVERFLOW
	$(call plant_r16,r16_single,dob_csr.sv,s/(info_valid & window_info_valid)/window_info_valid/)
	# The clear leaves OVERFLOW set
	$(call plant_r16,r16_kept,dob_csr.sv,s/info_overflow <= window_info_more;/info_overflow <= info_overflow | window_info_more;/)
	# The clear wins over the second event of its window
	$(call plant_r16,r16_clear,dob_csr.sv,s/info_overflow <= window_info_more;/info_overflow <= 1'b0;/)
	# The collector never flags a second event
	$(call plant_r16,r16_more,dob_csr_events.sv,s/window_info_more <= keep_window .*/window_info_more <= 1'b0;/)
	# The second-event flag is carried into the next window
	$(call plant_r16,r16_restart,dob_csr_events.sv,/window_info_more <= keep_window/s/keep_window & //)
	# Reset sets OVERFLOW
	$(call plant_r16,r16_reset,dob_csr.sv,s/info_overflow <= 1'b0;/info_overflow <= 1'b1;/)
	# A read of ERR_INFO returns 0 in bit 30
	$(call plant_r16,r16_read,dob_csr.sv,/WORD_ERR_INFO: *read_value/s/info_overflow/1'b0/)
	$(call formal_fail,overflow,fault_never,overflow_missed)
	$(call formal_fail,overflow,fault_later,overflow_missed)
	$(call formal_fail,overflow,fault_single,overflow_spurious)
	$(call formal_fail,overflow,fault_kept,overflow_spurious)
	$(call formal_fail,overflow,fault_clear,overflow_missed)
	$(call formal_fail,overflow,fault_more,overflow_missed)
	$(call formal_fail,overflow,fault_restart,overflow_spurious)
	$(call formal_fail,overflow,fault_reset,overflow_spurious)
	$(call formal_fail,overflow,fault_read,overflow_read)

# ============================================================
# Release 1.7 write buffer depth and record room proofs
# ============================================================

# A memory reset that passes while the core clock is stopped with a buffer
# write pending is covered by the prove task, whose clocks are free, and
# reached from reset by the leftover_write cover. The stopped_write_owned
# fault unrolls that case from reset against the old publish enable.
.PHONY: formal-r17
formal-r17: $(R17_DESIGN)
	@mkdir -p $(FORMAL_DIR)
	$(call formal_pass,wbuf_depth,prove)
	$(call formal_pass,wbuf_depth,cover)
	$(call formal_pass,wbuf_depth,cover_reset)
	$(call formal_pass,record_room,prove)
	$(call formal_pass,record_room,cover)
	$(call formal_pass,record_room,cover_reset)

# $(1): fault, $(2): source file, $(3): sed expression that must change
# exactly one line of release 1.7's patched copy
plant_r17 = mkdir -p $(FAULT_SRC)/$(1) \
    && sed -e "$(3)" $(R17_SRC)/rtl/$(2) > $(FAULT_SRC)/$(1)/$(2) \
    && test "$$(diff $(R17_SRC)/rtl/$(2) $(FAULT_SRC)/$(1)/$(2) | grep -c '^>')" -eq 1

.PHONY: formal-fault-r17
formal-fault-r17: $(R17_DESIGN)
	# The buffer takes a word with 512 held
	$(call plant_r17,r17_full_late,dob_wbuf.sv,s/!= 10'd512/!= 10'd513/)
	# The buffer fills at 256 words on 10-bit pointers
	$(call plant_r17,r17_full_early,dob_wbuf.sv,s/!= 10'd512/!= 10'd256/)
	# A read launches without the publish check
	$(call plant_r17,r17_unpublished,dob_wbuf.sv,s/ & (read_gray != publish_gray_seen)//)
	# The core side keeps a 9-bit copy of the read pointer
	$(call plant_r17,r17_seen_narrow,dob_wbuf.sv,s/logic \[9:0\] read_ptr_seen;/logic [8:0] read_ptr_seen;/)
	# The memory side keeps a 9-bit copy of the published pointer
	$(call plant_r17,r17_publish_narrow,dob_wbuf.sv,s/logic \[9:0\]  publish_gray_seen;/logic [8:0]  publish_gray_seen;/)
	# A write left over from before a crossing clear is published
	$(call plant_r17,r17_write_owned,dob_wbuf.sv,s/written     <= write_owned;/written     <= write_valid;/)
	# The window drains until 1,024 records are outstanding
	$(call plant_r17,r17_room_wide,dob_tracker.sv,s/((1 << CQ_BITS) - 3)/(1 << CQ_BITS)/)
	$(call formal_fail,wbuf_depth,fault_full_late,wbuf_full)
	$(call formal_fail,wbuf_depth,fault_full_early,wbuf_ready)
	$(call formal_fail,wbuf_depth,fault_unpublished,wbuf_underflow)
	$(call formal_fail,wbuf_depth,fault_seen_narrow,wbuf_ready)
	$(call formal_fail,wbuf_depth,fault_publish_narrow,wbuf_underflow)
	$(call formal_fail,wbuf_depth,fault_write_owned,wbuf_published)
	$(call formal_fail,wbuf_depth,stopped_write_owned,wbuf_published)
	$(call formal_fail,record_room,fault_room_wide,record_room)

# ============================================================
# Release 1.8 write buffer proofs at 256 words
# ============================================================

.PHONY: formal-r18
formal-r18: $(R18_DESIGN)
	@mkdir -p $(FORMAL_DIR)
	$(call formal_pass,wbuf_depth_256,prove)
	$(call formal_pass,wbuf_depth_256,cover)
	$(call formal_pass,wbuf_depth_256,cover_reset)

# $(1): fault, $(2): source file, $(3): sed expression that must change
# exactly one line of release 1.8's patched copy
plant_r18 = mkdir -p $(FAULT_SRC)/$(1) \
    && sed -e "$(3)" $(R18_SRC)/rtl/$(2) > $(FAULT_SRC)/$(1)/$(2) \
    && test "$$(diff $(R18_SRC)/rtl/$(2) $(FAULT_SRC)/$(1)/$(2) | grep -c '^>')" -eq 1

# Release 1.6's copy is checked unchanged, as the fault that release 1.8
# removes.
.PHONY: formal-fault-r18
formal-fault-r18: $(R18_DESIGN) $(R16_DESIGN)
	# A write left over from before a crossing clear is published
	$(call plant_r18,r18_write_owned,dob_wbuf.sv,s/written     <= write_owned;/written     <= write_valid;/)
	$(call formal_fail,wbuf_depth_256,fault_write_owned,wbuf_published,wbuf_depth)
	$(call formal_fail,wbuf_depth_256,stopped_write_owned,wbuf_published,wbuf_depth)
	$(call formal_fail,wbuf_depth_256,stopped_r16,wbuf_published,wbuf_depth)

# ============================================================
# Release 1.9 proofs
# ============================================================

# Each proof is a target of its own, so that make -j runs them side by side
R19_PROOFS := formal-r19-csr formal-r19-overflow formal-r19-owed formal-r19-room \
    formal-r19-wbuf formal-r19-wbuf-reset formal-r19-request
R19_FAULTS := formal-fault-r19-csr formal-fault-r19-overflow formal-fault-r19-owed \
    formal-fault-r19-room formal-fault-r19-wbuf formal-fault-r19-request

.PHONY: formal-r19 $(R19_PROOFS)
formal-r19: $(R19_PROOFS)

$(R19_PROOFS) $(R19_FAULTS): $(R19_DESIGN) | $(FORMAL_DIR)

$(FORMAL_DIR):
	mkdir -p $@

formal-r19-csr:
	$(call formal_pass,csr_counters_r19,prove)
	$(call formal_pass,csr_counters_r19,cover)
	$(call formal_pass,csr_counters_r19,cross)

formal-r19-overflow:
	$(call formal_pass,overflow_r19,prove)
	$(call formal_pass,overflow_r19,cover)

formal-r19-owed:
	$(call formal_pass,rbuf_owed_r19,prove)
	$(call formal_pass,rbuf_owed_r19,prove_delay)
	$(call formal_pass,rbuf_owed_r19,cover)

formal-r19-room:
	$(call formal_pass,record_room_r19,prove)
	$(call formal_pass,record_room_r19,cover)
	$(call formal_pass,record_room_r19,cover_reset)

formal-r19-wbuf:
	$(call formal_pass,wbuf_depth_r19,prove)
	$(call formal_pass,wbuf_depth_r19,cover)

formal-r19-wbuf-reset:
	$(call formal_pass,wbuf_depth_r19,cover_reset)

formal-r19-request:
	$(call formal_pass,req_cdc_r19,prove_whole)
	$(call formal_pass,req_cdc_r19,cover)
	$(call formal_pass,req_cdc_r19,prove_order)
	$(call formal_pass,req_cdc_r19,cover_order)

# $(1): fault, $(2): source file, $(3): sed expression, $(4): lines that it
# must change in release 1.9's patched copy, when not one
plant_r19 = mkdir -p $(FAULT_SRC)/$(1) \
    && sed -e "$(3)" $(R19_SRC)/rtl/$(2) > $(FAULT_SRC)/$(1)/$(2) \
    && test "$$(diff $(R19_SRC)/rtl/$(2) $(FAULT_SRC)/$(1)/$(2) | grep -c '^>')" -eq $(or $(4),1)

.PHONY: formal-fault-r19 $(R19_FAULTS)
formal-fault-r19: $(R19_FAULTS)

formal-fault-r19-csr:
	# ERR_CORR_COUNT wraps instead of saturating
	$(call plant_r19,r19_csr_wrap,dob_csr.sv,s/corr_sum\[16\] ? 16'hFFFF : corr_sum\[15:0\]/corr_sum[15:0]/)
	# A counter write clears both bytes whatever the strobes
	$(call plant_r19,r19_csr_strobe,dob_csr.sv,s/(corr_count & ~byte_mask)/16'd0/)
	# A dropped resynchronization does not set COUNT_SAT
	$(call plant_r19,r19_csr_sat,dob_csr.sv,s/ | (|resync_lost);/;/)
	# A read buffer control error does not raise FATAL
	$(call plant_r19,r19_csr_fatal,dob_csr.sv,s/window_events\[0\] | window_events\[5\]}/window_events[0]}/)
	$(call formal_fail,csr_counters_r19,fault_wrap,corr_no_fall,csr_counters)
	$(call formal_fail,csr_counters_r19,fault_strobe,corr_value,csr_counters)
	$(call formal_fail,csr_counters_r19,fault_sat,count_sat,csr_counters)
	$(call formal_fail,csr_counters_r19,fault_fatal,fatal_raised,csr_counters)

formal-fault-r19-overflow:
	# The nine OVERFLOW faults of release 1.6 on release 1.9's copy
	$(call plant_r19,r19_never,dob_csr.sv,s/info_overflow <= info_overflow | .*;/info_overflow <= info_overflow;/)
	$(call plant_r19,r19_later,dob_csr.sv,s/ | (info_valid & window_info_valid)//)
	$(call plant_r19,r19_single,dob_csr.sv,s/(info_valid & window_info_valid)/window_info_valid/)
	$(call plant_r19,r19_kept,dob_csr.sv,s/info_overflow <= window_info_more;/info_overflow <= info_overflow | window_info_more;/)
	$(call plant_r19,r19_clear,dob_csr.sv,s/info_overflow <= window_info_more;/info_overflow <= 1'b0;/)
	$(call plant_r19,r19_more,dob_csr_events.sv,s/window_info_more <= keep_window .*/window_info_more <= 1'b0;/)
	$(call plant_r19,r19_restart,dob_csr_events.sv,/window_info_more <= keep_window/s/keep_window & //)
	$(call plant_r19,r19_reset,dob_csr.sv,s/info_overflow <= 1'b0;/info_overflow <= 1'b1;/)
	$(call plant_r19,r19_read,dob_csr.sv,/WORD_ERR_INFO: *read_value/s/info_overflow/1'b0/)
	$(call formal_fail,overflow_r19,fault_never,overflow_missed,overflow)
	$(call formal_fail,overflow_r19,fault_later,overflow_missed,overflow)
	$(call formal_fail,overflow_r19,fault_single,overflow_spurious,overflow)
	$(call formal_fail,overflow_r19,fault_kept,overflow_spurious,overflow)
	$(call formal_fail,overflow_r19,fault_clear,overflow_missed,overflow)
	$(call formal_fail,overflow_r19,fault_more,overflow_missed,overflow)
	$(call formal_fail,overflow_r19,fault_restart,overflow_spurious,overflow)
	$(call formal_fail,overflow_r19,fault_reset,overflow_spurious,overflow)
	$(call formal_fail,overflow_r19,fault_read,overflow_read,overflow)

formal-fault-r19-owed:
	# Reads launch while a count is owed
	$(call plant_r19,r19_rbuf_launch,dob_rbuf.sv,/assign launch /s/ & ~back_corr_owed//)
	# Fills launch while a count is owed
	$(call plant_r19,r19_rbuf_fill_launch,dob_rbuf.sv,/assign fill_launch /s/ & ~back_corr_owed//)
	# An owed count is settled in a cycle with a corrected pulse
	$(call plant_r19,r19_rbuf_send,dob_rbuf.sv,s/ & ~back_evt_pulse\[2\];/;/)
	# A corrected fill beat is not counted
	$(call plant_r19,r19_rbuf_fill_count,dob_rbuf.sv,/assign read_corrected /s/= beat_move/= hold_move/)
	# A fill beat with both codewords corrected counts once
	$(call plant_r19,r19_rbuf_fill_both,dob_rbuf.sv,/assign read_both /s/= beat_move/= hold_move/)
	# The collector does not count an owed codeword
	$(call plant_r19,r19_events_owed,dob_csr_events.sv,s/evt_pulse\[2\] | corr_owed/evt_pulse[2]/)
	$(call formal_fail,rbuf_owed_r19,fault_launch,owed_no_launch,rbuf_owed)
	$(call formal_fail,rbuf_owed_r19,fault_wrap,owed_no_wrap,rbuf_owed)
	$(call formal_fail,rbuf_owed_r19,fault_settle,owed_settled,rbuf_owed)
	$(call formal_fail,rbuf_owed_r19,fault_delay,owed_delay,rbuf_owed)
	$(call formal_fail,rbuf_owed_r19,fault_edges,owed_edges,rbuf_owed)
	$(call formal_fail,rbuf_owed_r19,fault_balance,owed_balance,rbuf_owed)
	$(call formal_fail,rbuf_owed_r19,fault_collect,owed_collected,rbuf_owed)
	$(call formal_fail,rbuf_owed_r19,fault_fill_launch,owed_no_launch,rbuf_owed)
	$(call formal_fail,rbuf_owed_r19,fault_fill_delay,owed_delay,rbuf_owed)
	$(call formal_fail,rbuf_owed_r19,fault_fill_count,owed_balance,rbuf_owed)
	$(call formal_fail,rbuf_owed_r19,fault_fill_both,owed_balance,rbuf_owed)

formal-fault-r19-room:
	# The window drains until 256 records are outstanding
	$(call plant_r19,r19_room_wide,dob_tracker.sv,s/((1 << RECORD_BITS) - 3)/(1 << RECORD_BITS)/)
	$(call formal_fail,record_room_r19,fault_room_wide,record_room,record_room)

formal-fault-r19-wbuf:
	# A write left over from before a crossing clear is published
	$(call plant_r19,r19_write_owned,dob_wbuf.sv,s/written     <= write_owned;/written     <= write_valid;/)
	$(call formal_fail,wbuf_depth_r19,fault_write_owned,wbuf_published,wbuf_depth)

# The same fault from reset with a stop fails at step 32 after some 24
# minutes, so it runs only by hand:
# sby -f wbuf_depth_r19.sby stopped_write_owned

formal-fault-r19-request:
	# A read request's pointer steps at the push, as in release 1.8
	$(call plant_r19,r19_publish_early,dob_req_cdc.sv,s/end else if (pushed) begin/end else if (push) begin/; s/assign push_ptr      = write_ptr + .*;/assign push_ptr      = write_ptr;/,2)
	# A fill request's pointer steps at the push
	$(call plant_r19,r19_fill_publish_early,dob_req_cdc.sv,s/end else if (fill_pushed) begin/end else if (fill_push) begin/; s/assign fill_push_ptr      = fill_write_ptr + .*;/assign fill_push_ptr      = fill_write_ptr;/,2)
	# The head's count is compared again on every cycle, as in release 1.8
	$(call plant_r19,r19_compare_each_cycle,dob_req_cdc.sv,s/assign req_ordered   = (ordered_ptr != read_ptr) | ordered_now;/assign req_ordered   = ((entry[read_ptr[2:0]][9:0] - words_done) == 10'd0) | ((entry[read_ptr[2:0]][9:0] - words_done) >= 10'd512);/)
	$(call formal_fail,req_cdc_r19,fault_publish,read_whole,req_cdc)
	$(call formal_fail,req_cdc_r19,fault_fill_publish,fill_pushed,req_cdc)
	$(call formal_fail,req_cdc_r19,fault_order,ordered_kept,req_cdc)

# ============================================================
# Release 1.10 proofs
# ============================================================

# Release 1.9's proofs and planted faults on release 1.10's copy, whose
# proven units differ from release 1.9's only in ID
R110_PROOFS := formal-r110-csr formal-r110-overflow formal-r110-owed formal-r110-room \
    formal-r110-wbuf formal-r110-wbuf-reset formal-r110-request
R110_FAULTS := formal-fault-r110-csr formal-fault-r110-overflow formal-fault-r110-owed \
    formal-fault-r110-room formal-fault-r110-wbuf formal-fault-r110-request

.PHONY: formal-r110 $(R110_PROOFS)
formal-r110: $(R110_PROOFS)

$(R110_PROOFS) $(R110_FAULTS): $(R110_DESIGN) | $(FORMAL_DIR)

formal-r110-csr:
	$(call formal_pass,csr_counters_r110,prove)
	$(call formal_pass,csr_counters_r110,cover)
	$(call formal_pass,csr_counters_r110,cross)

formal-r110-overflow:
	$(call formal_pass,overflow_r110,prove)
	$(call formal_pass,overflow_r110,cover)

formal-r110-owed:
	$(call formal_pass,rbuf_owed_r110,prove)
	$(call formal_pass,rbuf_owed_r110,prove_delay)
	$(call formal_pass,rbuf_owed_r110,cover)

formal-r110-room:
	$(call formal_pass,record_room_r110,prove)
	$(call formal_pass,record_room_r110,cover)
	$(call formal_pass,record_room_r110,cover_reset)

formal-r110-wbuf:
	$(call formal_pass,wbuf_depth_r110,prove)
	$(call formal_pass,wbuf_depth_r110,cover)

formal-r110-wbuf-reset:
	$(call formal_pass,wbuf_depth_r110,cover_reset)

formal-r110-request:
	$(call formal_pass,req_cdc_r110,prove_whole)
	$(call formal_pass,req_cdc_r110,cover)
	$(call formal_pass,req_cdc_r110,prove_order)
	$(call formal_pass,req_cdc_r110,cover_order)

# $(1): fault, $(2): source file, $(3): sed expression, $(4): lines that it
# must change in release 1.10's patched copy, when not one
plant_r110 = mkdir -p $(FAULT_SRC)/$(1) \
    && sed -e "$(3)" $(R110_SRC)/rtl/$(2) > $(FAULT_SRC)/$(1)/$(2) \
    && test "$$(diff $(R110_SRC)/rtl/$(2) $(FAULT_SRC)/$(1)/$(2) | grep -c '^>')" -eq $(or $(4),1)

.PHONY: formal-fault-r110 $(R110_FAULTS)
formal-fault-r110: $(R110_FAULTS)

formal-fault-r110-csr:
	# ERR_CORR_COUNT wraps instead of saturating
	$(call plant_r110,r110_csr_wrap,dob_csr.sv,s/corr_sum\[16\] ? 16'hFFFF : corr_sum\[15:0\]/corr_sum[15:0]/)
	# A counter write clears both bytes whatever the strobes
	$(call plant_r110,r110_csr_strobe,dob_csr.sv,s/(corr_count & ~byte_mask)/16'd0/)
	# A dropped resynchronization does not set COUNT_SAT
	$(call plant_r110,r110_csr_sat,dob_csr.sv,s/ | (|resync_lost);/;/)
	# A read buffer control error does not raise FATAL
	$(call plant_r110,r110_csr_fatal,dob_csr.sv,s/window_events\[0\] | window_events\[5\]}/window_events[0]}/)
	$(call formal_fail,csr_counters_r110,fault_wrap,corr_no_fall,csr_counters)
	$(call formal_fail,csr_counters_r110,fault_strobe,corr_value,csr_counters)
	$(call formal_fail,csr_counters_r110,fault_sat,count_sat,csr_counters)
	$(call formal_fail,csr_counters_r110,fault_fatal,fatal_raised,csr_counters)

formal-fault-r110-overflow:
	# The nine OVERFLOW faults of release 1.6 on release 1.10's copy
	$(call plant_r110,r110_never,dob_csr.sv,s/info_overflow <= info_overflow | .*;/info_overflow <= info_overflow;/)
	$(call plant_r110,r110_later,dob_csr.sv,s/ | (info_valid & window_info_valid)//)
	$(call plant_r110,r110_single,dob_csr.sv,s/(info_valid & window_info_valid)/window_info_valid/)
	$(call plant_r110,r110_kept,dob_csr.sv,s/info_overflow <= window_info_more;/info_overflow <= info_overflow | window_info_more;/)
	$(call plant_r110,r110_clear,dob_csr.sv,s/info_overflow <= window_info_more;/info_overflow <= 1'b0;/)
	$(call plant_r110,r110_more,dob_csr_events.sv,s/window_info_more <= keep_window .*/window_info_more <= 1'b0;/)
	$(call plant_r110,r110_restart,dob_csr_events.sv,/window_info_more <= keep_window/s/keep_window & //)
	$(call plant_r110,r110_reset,dob_csr.sv,s/info_overflow <= 1'b0;/info_overflow <= 1'b1;/)
	$(call plant_r110,r110_read,dob_csr.sv,/WORD_ERR_INFO: *read_value/s/info_overflow/1'b0/)
	$(call formal_fail,overflow_r110,fault_never,overflow_missed,overflow)
	$(call formal_fail,overflow_r110,fault_later,overflow_missed,overflow)
	$(call formal_fail,overflow_r110,fault_single,overflow_spurious,overflow)
	$(call formal_fail,overflow_r110,fault_kept,overflow_spurious,overflow)
	$(call formal_fail,overflow_r110,fault_clear,overflow_missed,overflow)
	$(call formal_fail,overflow_r110,fault_more,overflow_missed,overflow)
	$(call formal_fail,overflow_r110,fault_restart,overflow_spurious,overflow)
	$(call formal_fail,overflow_r110,fault_reset,overflow_spurious,overflow)
	$(call formal_fail,overflow_r110,fault_read,overflow_read,overflow)

formal-fault-r110-owed:
	# Reads launch while a count is owed
	$(call plant_r110,r110_rbuf_launch,dob_rbuf.sv,/assign launch /s/ & ~back_corr_owed//)
	# Fills launch while a count is owed
	$(call plant_r110,r110_rbuf_fill_launch,dob_rbuf.sv,/assign fill_launch /s/ & ~back_corr_owed//)
	# An owed count is settled in a cycle with a corrected pulse
	$(call plant_r110,r110_rbuf_send,dob_rbuf.sv,s/ & ~back_evt_pulse\[2\];/;/)
	# A corrected fill beat is not counted
	$(call plant_r110,r110_rbuf_fill_count,dob_rbuf.sv,/assign read_corrected /s/= beat_move/= hold_move/)
	# A fill beat with both codewords corrected counts once
	$(call plant_r110,r110_rbuf_fill_both,dob_rbuf.sv,/assign read_both /s/= beat_move/= hold_move/)
	# The collector does not count an owed codeword
	$(call plant_r110,r110_events_owed,dob_csr_events.sv,s/evt_pulse\[2\] | corr_owed/evt_pulse[2]/)
	$(call formal_fail,rbuf_owed_r110,fault_launch,owed_no_launch,rbuf_owed)
	$(call formal_fail,rbuf_owed_r110,fault_wrap,owed_no_wrap,rbuf_owed)
	$(call formal_fail,rbuf_owed_r110,fault_settle,owed_settled,rbuf_owed)
	$(call formal_fail,rbuf_owed_r110,fault_delay,owed_delay,rbuf_owed)
	$(call formal_fail,rbuf_owed_r110,fault_edges,owed_edges,rbuf_owed)
	$(call formal_fail,rbuf_owed_r110,fault_balance,owed_balance,rbuf_owed)
	$(call formal_fail,rbuf_owed_r110,fault_collect,owed_collected,rbuf_owed)
	$(call formal_fail,rbuf_owed_r110,fault_fill_launch,owed_no_launch,rbuf_owed)
	$(call formal_fail,rbuf_owed_r110,fault_fill_delay,owed_delay,rbuf_owed)
	$(call formal_fail,rbuf_owed_r110,fault_fill_count,owed_balance,rbuf_owed)
	$(call formal_fail,rbuf_owed_r110,fault_fill_both,owed_balance,rbuf_owed)

formal-fault-r110-room:
	# The window drains until 256 records are outstanding
	$(call plant_r110,r110_room_wide,dob_tracker.sv,s/((1 << RECORD_BITS) - 3)/(1 << RECORD_BITS)/)
	$(call formal_fail,record_room_r110,fault_room_wide,record_room,record_room)

formal-fault-r110-wbuf:
	# A write left over from before a crossing clear is published
	$(call plant_r110,r110_write_owned,dob_wbuf.sv,s/written     <= write_owned;/written     <= write_valid;/)
	$(call formal_fail,wbuf_depth_r110,fault_write_owned,wbuf_published,wbuf_depth)

# The same fault from reset with a stop fails at step 32 after some 24
# minutes, so it runs only by hand:
# sby -f wbuf_depth_r110.sby stopped_write_owned

formal-fault-r110-request:
	# A read request's pointer steps at the push, as in release 1.8
	$(call plant_r110,r110_publish_early,dob_req_cdc.sv,s/end else if (pushed) begin/end else if (push) begin/; s/assign push_ptr      = write_ptr + .*;/assign push_ptr      = write_ptr;/,2)
	# A fill request's pointer steps at the push
	$(call plant_r110,r110_fill_publish_early,dob_req_cdc.sv,s/end else if (fill_pushed) begin/end else if (fill_push) begin/; s/assign fill_push_ptr      = fill_write_ptr + .*;/assign fill_push_ptr      = fill_write_ptr;/,2)
	# The head's count is compared again on every cycle, as in release 1.8
	$(call plant_r110,r110_compare_each_cycle,dob_req_cdc.sv,s/assign req_ordered   = (ordered_ptr != read_ptr) | ordered_now;/assign req_ordered   = ((entry[read_ptr[2:0]][9:0] - words_done) == 10'd0) | ((entry[read_ptr[2:0]][9:0] - words_done) >= 10'd512);/)
	$(call formal_fail,req_cdc_r110,fault_publish,read_whole,req_cdc)
	$(call formal_fail,req_cdc_r110,fault_fill_publish,fill_pushed,req_cdc)
	$(call formal_fail,req_cdc_r110,fault_order,ordered_kept,req_cdc)

# ============================================================
# Release 1.13 proofs
# ============================================================

# Release 1.10's proofs and planted faults on release 1.13's copy, whose
# proven units differ from release 1.10's in ID and in the tracker's eight
# completion slots, and a planted fault that fetches a ninth
R113_PROOFS := formal-r113-csr formal-r113-overflow formal-r113-owed formal-r113-room \
    formal-r113-wbuf formal-r113-wbuf-reset formal-r113-request
R113_FAULTS := formal-fault-r113-csr formal-fault-r113-overflow formal-fault-r113-owed \
    formal-fault-r113-room formal-fault-r113-wbuf formal-fault-r113-request

.PHONY: formal-r113 $(R113_PROOFS)
formal-r113: $(R113_PROOFS)

$(R113_PROOFS) $(R113_FAULTS): $(R113_DESIGN) | $(FORMAL_DIR)

formal-r113-csr:
	$(call formal_pass,csr_counters_r113,prove)
	$(call formal_pass,csr_counters_r113,cover)
	$(call formal_pass,csr_counters_r113,cross)

formal-r113-overflow:
	$(call formal_pass,overflow_r113,prove)
	$(call formal_pass,overflow_r113,cover)

formal-r113-owed:
	$(call formal_pass,rbuf_owed_r113,prove)
	$(call formal_pass,rbuf_owed_r113,prove_delay)
	$(call formal_pass,rbuf_owed_r113,cover)

formal-r113-room:
	$(call formal_pass,record_room_r113,prove)
	$(call formal_pass,record_room_r113,cover)
	$(call formal_pass,record_room_r113,cover_reset)

formal-r113-wbuf:
	$(call formal_pass,wbuf_depth_r113,prove)
	$(call formal_pass,wbuf_depth_r113,cover)

formal-r113-wbuf-reset:
	$(call formal_pass,wbuf_depth_r113,cover_reset)

formal-r113-request:
	$(call formal_pass,req_cdc_r113,prove_whole)
	$(call formal_pass,req_cdc_r113,cover)
	$(call formal_pass,req_cdc_r113,prove_order)
	$(call formal_pass,req_cdc_r113,cover_order)

# $(1): fault, $(2): source file, $(3): sed expression, $(4): lines that it
# must change in release 1.10's patched copy, when not one
plant_r113 = mkdir -p $(FAULT_SRC)/$(1) \
    && sed -e "$(3)" $(R113_SRC)/rtl/$(2) > $(FAULT_SRC)/$(1)/$(2) \
    && test "$$(diff $(R113_SRC)/rtl/$(2) $(FAULT_SRC)/$(1)/$(2) | grep -c '^>')" -eq $(or $(4),1)

.PHONY: formal-fault-r113 $(R113_FAULTS)
formal-fault-r113: $(R113_FAULTS)

formal-fault-r113-csr:
	# ERR_CORR_COUNT wraps instead of saturating
	$(call plant_r113,r113_csr_wrap,dob_csr.sv,s/corr_sum\[16\] ? 16'hFFFF : corr_sum\[15:0\]/corr_sum[15:0]/)
	# A counter write clears both bytes whatever the strobes
	$(call plant_r113,r113_csr_strobe,dob_csr.sv,s/(corr_count & ~byte_mask)/16'd0/)
	# A dropped resynchronization does not set COUNT_SAT
	$(call plant_r113,r113_csr_sat,dob_csr.sv,s/ | (|resync_lost);/;/)
	# A read buffer control error does not raise FATAL
	$(call plant_r113,r113_csr_fatal,dob_csr.sv,s/window_events\[0\] | window_events\[5\]}/window_events[0]}/)
	$(call formal_fail,csr_counters_r113,fault_wrap,corr_no_fall,csr_counters)
	$(call formal_fail,csr_counters_r113,fault_strobe,corr_value,csr_counters)
	$(call formal_fail,csr_counters_r113,fault_sat,count_sat,csr_counters)
	$(call formal_fail,csr_counters_r113,fault_fatal,fatal_raised,csr_counters)

formal-fault-r113-overflow:
	# The nine OVERFLOW faults of release 1.6 on release 1.10's copy
	$(call plant_r113,r113_never,dob_csr.sv,s/info_overflow <= info_overflow | .*;/info_overflow <= info_overflow;/)
	$(call plant_r113,r113_later,dob_csr.sv,s/ | (info_valid & window_info_valid)//)
	$(call plant_r113,r113_single,dob_csr.sv,s/(info_valid & window_info_valid)/window_info_valid/)
	$(call plant_r113,r113_kept,dob_csr.sv,s/info_overflow <= window_info_more;/info_overflow <= info_overflow | window_info_more;/)
	$(call plant_r113,r113_clear,dob_csr.sv,s/info_overflow <= window_info_more;/info_overflow <= 1'b0;/)
	$(call plant_r113,r113_more,dob_csr_events.sv,s/window_info_more <= keep_window .*/window_info_more <= 1'b0;/)
	$(call plant_r113,r113_restart,dob_csr_events.sv,/window_info_more <= keep_window/s/keep_window & //)
	$(call plant_r113,r113_reset,dob_csr.sv,s/info_overflow <= 1'b0;/info_overflow <= 1'b1;/)
	$(call plant_r113,r113_read,dob_csr.sv,/WORD_ERR_INFO: *read_value/s/info_overflow/1'b0/)
	$(call formal_fail,overflow_r113,fault_never,overflow_missed,overflow)
	$(call formal_fail,overflow_r113,fault_later,overflow_missed,overflow)
	$(call formal_fail,overflow_r113,fault_single,overflow_spurious,overflow)
	$(call formal_fail,overflow_r113,fault_kept,overflow_spurious,overflow)
	$(call formal_fail,overflow_r113,fault_clear,overflow_missed,overflow)
	$(call formal_fail,overflow_r113,fault_more,overflow_missed,overflow)
	$(call formal_fail,overflow_r113,fault_restart,overflow_spurious,overflow)
	$(call formal_fail,overflow_r113,fault_reset,overflow_spurious,overflow)
	$(call formal_fail,overflow_r113,fault_read,overflow_read,overflow)

formal-fault-r113-owed:
	# Reads launch while a count is owed
	$(call plant_r113,r113_rbuf_launch,dob_rbuf.sv,/assign launch /s/ & ~back_corr_owed//)
	# Fills launch while a count is owed
	$(call plant_r113,r113_rbuf_fill_launch,dob_rbuf.sv,/assign fill_launch /s/ & ~back_corr_owed//)
	# An owed count is settled in a cycle with a corrected pulse
	$(call plant_r113,r113_rbuf_send,dob_rbuf.sv,s/ & ~back_evt_pulse\[2\];/;/)
	# A corrected fill beat is not counted
	$(call plant_r113,r113_rbuf_fill_count,dob_rbuf.sv,/assign read_corrected /s/= beat_move/= hold_move/)
	# A fill beat with both codewords corrected counts once
	$(call plant_r113,r113_rbuf_fill_both,dob_rbuf.sv,/assign read_both /s/= beat_move/= hold_move/)
	# The collector does not count an owed codeword
	$(call plant_r113,r113_events_owed,dob_csr_events.sv,s/evt_pulse\[2\] | corr_owed/evt_pulse[2]/)
	$(call formal_fail,rbuf_owed_r113,fault_launch,owed_no_launch,rbuf_owed)
	$(call formal_fail,rbuf_owed_r113,fault_wrap,owed_no_wrap,rbuf_owed)
	$(call formal_fail,rbuf_owed_r113,fault_settle,owed_settled,rbuf_owed)
	$(call formal_fail,rbuf_owed_r113,fault_delay,owed_delay,rbuf_owed)
	$(call formal_fail,rbuf_owed_r113,fault_edges,owed_edges,rbuf_owed)
	$(call formal_fail,rbuf_owed_r113,fault_balance,owed_balance,rbuf_owed)
	$(call formal_fail,rbuf_owed_r113,fault_collect,owed_collected,rbuf_owed)
	$(call formal_fail,rbuf_owed_r113,fault_fill_launch,owed_no_launch,rbuf_owed)
	$(call formal_fail,rbuf_owed_r113,fault_fill_delay,owed_delay,rbuf_owed)
	$(call formal_fail,rbuf_owed_r113,fault_fill_count,owed_balance,rbuf_owed)
	$(call formal_fail,rbuf_owed_r113,fault_fill_both,owed_balance,rbuf_owed)

formal-fault-r113-room:
	# The window drains until 256 records are outstanding
	$(call plant_r113,r113_room_wide,dob_tracker.sv,s/((1 << RECORD_BITS) - 3)/(1 << RECORD_BITS)/)
	$(call formal_fail,record_room_r113,fault_room_wide,record_room,record_room)
	# A ninth completion record is fetched while eight wait in the slots
	$(call plant_r113,r113_slots_over,dob_tracker.sv,s/(32'(cq_slots) < CQ_SLOTS)/(32'(cq_slots) <= CQ_SLOTS)/)
	$(call formal_fail,record_room_r113,fault_slots_over,record_slots,record_room)

formal-fault-r113-wbuf:
	# A write left over from before a crossing clear is published
	$(call plant_r113,r113_write_owned,dob_wbuf.sv,s/written     <= write_owned;/written     <= write_valid;/)
	$(call formal_fail,wbuf_depth_r113,fault_write_owned,wbuf_published,wbuf_depth)

# The same fault from reset with a stop fails at step 32 after some 24
# minutes, so it runs only by hand:
# sby -f wbuf_depth_r113.sby stopped_write_owned

formal-fault-r113-request:
	# A read request's pointer steps at the push, as in release 1.8
	$(call plant_r113,r113_publish_early,dob_req_cdc.sv,s/end else if (pushed) begin/end else if (push) begin/; s/assign push_ptr      = write_ptr + .*;/assign push_ptr      = write_ptr;/,2)
	# A fill request's pointer steps at the push
	$(call plant_r113,r113_fill_publish_early,dob_req_cdc.sv,s/end else if (fill_pushed) begin/end else if (fill_push) begin/; s/assign fill_push_ptr      = fill_write_ptr + .*;/assign fill_push_ptr      = fill_write_ptr;/,2)
	# The head's count is compared again on every cycle, as in release 1.8
	$(call plant_r113,r113_compare_each_cycle,dob_req_cdc.sv,s/assign req_ordered   = (ordered_ptr != read_ptr) | ordered_now;/assign req_ordered   = ((entry[read_ptr[2:0]][9:0] - words_done) == 10'd0) | ((entry[read_ptr[2:0]][9:0] - words_done) >= 10'd512);/)
	$(call formal_fail,req_cdc_r113,fault_publish,read_whole,req_cdc)
	$(call formal_fail,req_cdc_r113,fault_fill_publish,fill_pushed,req_cdc)
	$(call formal_fail,req_cdc_r113,fault_order,ordered_kept,req_cdc)

# ============================================================
# Release 1.12 proofs
# ============================================================

# Release 1.9's proofs on release 1.12's copy, with release 1.7's checks
# of the deeper buffer: the write buffer at 512 words with the later
# publication, the record ring of 1,024 with the fill queue, and the
# request crossing's counts at 11 bits.
R112_PROOFS := formal-r112-csr formal-r112-overflow formal-r112-owed formal-r112-room \
    formal-r112-wbuf formal-r112-wbuf-reset formal-r112-request
R112_FAULTS := formal-fault-r112-csr formal-fault-r112-overflow formal-fault-r112-owed \
    formal-fault-r112-room formal-fault-r112-wbuf formal-fault-r112-request

.PHONY: formal-r112 $(R112_PROOFS)
formal-r112: $(R112_PROOFS)

$(R112_PROOFS) $(R112_FAULTS): $(R112_DESIGN) | $(FORMAL_DIR)

formal-r112-csr:
	$(call formal_pass,csr_counters_r112,prove)
	$(call formal_pass,csr_counters_r112,cover)
	$(call formal_pass,csr_counters_r112,cross)

formal-r112-overflow:
	$(call formal_pass,overflow_r112,prove)
	$(call formal_pass,overflow_r112,cover)

formal-r112-owed:
	$(call formal_pass,rbuf_owed_r112,prove)
	$(call formal_pass,rbuf_owed_r112,prove_delay)
	$(call formal_pass,rbuf_owed_r112,cover)

formal-r112-room:
	$(call formal_pass,record_room_r112,prove)
	$(call formal_pass,record_room_r112,cover)
	$(call formal_pass,record_room_r112,cover_reset)

formal-r112-wbuf:
	$(call formal_pass,wbuf_depth_r112,prove)
	$(call formal_pass,wbuf_depth_r112,cover)

formal-r112-wbuf-reset:
	$(call formal_pass,wbuf_depth_r112,cover_reset)

formal-r112-request:
	$(call formal_pass,req_cdc_r112,prove_whole)
	$(call formal_pass,req_cdc_r112,cover)
	$(call formal_pass,req_cdc_r112,prove_order)
	$(call formal_pass,req_cdc_r112,cover_order)

# $(1): fault, $(2): source file, $(3): sed expression, $(4): lines that it
# must change in release 1.12's patched copy, when not one
plant_r112 = mkdir -p $(FAULT_SRC)/$(1) \
    && sed -e "$(3)" $(R112_SRC)/rtl/$(2) > $(FAULT_SRC)/$(1)/$(2) \
    && test "$$(diff $(R112_SRC)/rtl/$(2) $(FAULT_SRC)/$(1)/$(2) | grep -c '^>')" -eq $(or $(4),1)

.PHONY: formal-fault-r112 $(R112_FAULTS)
formal-fault-r112: $(R112_FAULTS)

formal-fault-r112-csr:
	# ERR_CORR_COUNT wraps instead of saturating
	$(call plant_r112,r112_csr_wrap,dob_csr.sv,s/corr_sum\[16\] ? 16'hFFFF : corr_sum\[15:0\]/corr_sum[15:0]/)
	# A counter write clears both bytes whatever the strobes
	$(call plant_r112,r112_csr_strobe,dob_csr.sv,s/(corr_count & ~byte_mask)/16'd0/)
	# A dropped resynchronization does not set COUNT_SAT
	$(call plant_r112,r112_csr_sat,dob_csr.sv,s/ | (|resync_lost);/;/)
	# A read buffer control error does not raise FATAL
	$(call plant_r112,r112_csr_fatal,dob_csr.sv,s/window_events\[0\] | window_events\[5\]}/window_events[0]}/)
	$(call formal_fail,csr_counters_r112,fault_wrap,corr_no_fall,csr_counters)
	$(call formal_fail,csr_counters_r112,fault_strobe,corr_value,csr_counters)
	$(call formal_fail,csr_counters_r112,fault_sat,count_sat,csr_counters)
	$(call formal_fail,csr_counters_r112,fault_fatal,fatal_raised,csr_counters)

formal-fault-r112-overflow:
	# The nine OVERFLOW faults of release 1.6 on release 1.12's copy
	$(call plant_r112,r112_never,dob_csr.sv,s/info_overflow <= info_overflow | .*;/info_overflow <= info_overflow;/)
	$(call plant_r112,r112_later,dob_csr.sv,s/ | (info_valid & window_info_valid)//)
	$(call plant_r112,r112_single,dob_csr.sv,s/(info_valid & window_info_valid)/window_info_valid/)
	$(call plant_r112,r112_kept,dob_csr.sv,s/info_overflow <= window_info_more;/info_overflow <= info_overflow | window_info_more;/)
	$(call plant_r112,r112_clear,dob_csr.sv,s/info_overflow <= window_info_more;/info_overflow <= 1'b0;/)
	$(call plant_r112,r112_more,dob_csr_events.sv,s/window_info_more <= keep_window .*/window_info_more <= 1'b0;/)
	$(call plant_r112,r112_restart,dob_csr_events.sv,/window_info_more <= keep_window/s/keep_window & //)
	$(call plant_r112,r112_reset,dob_csr.sv,s/info_overflow <= 1'b0;/info_overflow <= 1'b1;/)
	$(call plant_r112,r112_read,dob_csr.sv,/WORD_ERR_INFO: *read_value/s/info_overflow/1'b0/)
	$(call formal_fail,overflow_r112,fault_never,overflow_missed,overflow)
	$(call formal_fail,overflow_r112,fault_later,overflow_missed,overflow)
	$(call formal_fail,overflow_r112,fault_single,overflow_spurious,overflow)
	$(call formal_fail,overflow_r112,fault_kept,overflow_spurious,overflow)
	$(call formal_fail,overflow_r112,fault_clear,overflow_missed,overflow)
	$(call formal_fail,overflow_r112,fault_more,overflow_missed,overflow)
	$(call formal_fail,overflow_r112,fault_restart,overflow_spurious,overflow)
	$(call formal_fail,overflow_r112,fault_reset,overflow_spurious,overflow)
	$(call formal_fail,overflow_r112,fault_read,overflow_read,overflow)

formal-fault-r112-owed:
	# Reads launch while a count is owed
	$(call plant_r112,r112_rbuf_launch,dob_rbuf.sv,/assign launch /s/ & ~back_corr_owed//)
	# Fills launch while a count is owed
	$(call plant_r112,r112_rbuf_fill_launch,dob_rbuf.sv,/assign fill_launch /s/ & ~back_corr_owed//)
	# An owed count is settled in a cycle with a corrected pulse
	$(call plant_r112,r112_rbuf_send,dob_rbuf.sv,s/ & ~back_evt_pulse\[2\];/;/)
	# A corrected fill beat is not counted
	$(call plant_r112,r112_rbuf_fill_count,dob_rbuf.sv,/assign read_corrected /s/= beat_move/= hold_move/)
	# A fill beat with both codewords corrected counts once
	$(call plant_r112,r112_rbuf_fill_both,dob_rbuf.sv,/assign read_both /s/= beat_move/= hold_move/)
	# The collector does not count an owed codeword
	$(call plant_r112,r112_events_owed,dob_csr_events.sv,s/evt_pulse\[2\] | corr_owed/evt_pulse[2]/)
	$(call formal_fail,rbuf_owed_r112,fault_launch,owed_no_launch,rbuf_owed)
	$(call formal_fail,rbuf_owed_r112,fault_wrap,owed_no_wrap,rbuf_owed)
	$(call formal_fail,rbuf_owed_r112,fault_settle,owed_settled,rbuf_owed)
	$(call formal_fail,rbuf_owed_r112,fault_delay,owed_delay,rbuf_owed)
	$(call formal_fail,rbuf_owed_r112,fault_edges,owed_edges,rbuf_owed)
	$(call formal_fail,rbuf_owed_r112,fault_balance,owed_balance,rbuf_owed)
	$(call formal_fail,rbuf_owed_r112,fault_collect,owed_collected,rbuf_owed)
	$(call formal_fail,rbuf_owed_r112,fault_fill_launch,owed_no_launch,rbuf_owed)
	$(call formal_fail,rbuf_owed_r112,fault_fill_delay,owed_delay,rbuf_owed)
	$(call formal_fail,rbuf_owed_r112,fault_fill_count,owed_balance,rbuf_owed)
	$(call formal_fail,rbuf_owed_r112,fault_fill_both,owed_balance,rbuf_owed)

formal-fault-r112-room:
	# The window drains until 1,024 records are outstanding
	$(call plant_r112,r112_room_wide,dob_tracker.sv,s/((1 << CQ_BITS) - 3)/(1 << CQ_BITS)/)
	$(call formal_fail,record_room_r112,fault_room_wide,record_room,record_room)

formal-fault-r112-wbuf:
	# The buffer takes a word with 512 held
	$(call plant_r112,r112_full_late,dob_wbuf.sv,s/!= 10'd512/!= 10'd513/)
	# The buffer fills at 256 words on 10-bit pointers
	$(call plant_r112,r112_full_early,dob_wbuf.sv,s/!= 10'd512/!= 10'd256/)
	# A read launches without the publish check
	$(call plant_r112,r112_unpublished,dob_wbuf.sv,s/ & (read_gray != publish_gray_seen)//)
	# The core side keeps a 9-bit copy of the read pointer
	$(call plant_r112,r112_seen_narrow,dob_wbuf.sv,s/logic \[9:0\] read_ptr_seen;/logic [8:0] read_ptr_seen;/)
	# The memory side keeps a 9-bit copy of the published pointer
	$(call plant_r112,r112_publish_narrow,dob_wbuf.sv,s/logic \[9:0\]  publish_gray_seen;/logic [8:0]  publish_gray_seen;/)
	# A write left over from before a crossing clear is published
	$(call plant_r112,r112_write_owned,dob_wbuf.sv,s/written     <= write_owned;/written     <= write_valid;/)
	$(call formal_fail,wbuf_depth_r112,fault_full_late,wbuf_full,wbuf_depth)
	$(call formal_fail,wbuf_depth_r112,fault_full_early,wbuf_ready,wbuf_depth)
	$(call formal_fail,wbuf_depth_r112,fault_unpublished,wbuf_underflow,wbuf_depth)
	$(call formal_fail,wbuf_depth_r112,fault_seen_narrow,wbuf_ready,wbuf_depth)
	$(call formal_fail,wbuf_depth_r112,fault_publish_narrow,wbuf_underflow,wbuf_depth)
	$(call formal_fail,wbuf_depth_r112,fault_write_owned,wbuf_published,wbuf_depth)

# As for release 1.9, the same fault from reset with a stop runs only by
# hand: sby -f wbuf_depth_r112.sby stopped_write_owned

formal-fault-r112-request:
	# A read request's pointer steps at the push, as in release 1.8
	$(call plant_r112,r112_publish_early,dob_req_cdc.sv,s/end else if (pushed) begin/end else if (push) begin/; s/assign push_ptr      = write_ptr + .*;/assign push_ptr      = write_ptr;/,2)
	# A fill request's pointer steps at the push
	$(call plant_r112,r112_fill_publish_early,dob_req_cdc.sv,s/end else if (fill_pushed) begin/end else if (fill_push) begin/; s/assign fill_push_ptr      = fill_write_ptr + .*;/assign fill_push_ptr      = fill_write_ptr;/,2)
	# The head's count is compared again on every cycle, modulo 2,048
	$(call plant_r112,r112_compare_each_cycle,dob_req_cdc.sv,s/assign req_ordered   = (ordered_ptr != read_ptr) | ordered_now;/assign req_ordered   = ((entry[read_ptr[2:0]][10:0] - words_done) == 11'd0) | ((entry[read_ptr[2:0]][10:0] - words_done) >= 11'd1024);/)
	# At 11 bits the solver's first traces differ from release 1.9's. The
	# read fault's presents an entry that the race left unwritten, so
	# read_pushed fails, and the fill fault's the push that met the reset
	$(call formal_fail,req_cdc_r112,fault_publish,read_pushed,req_cdc)
	$(call formal_fail,req_cdc_r112,fault_fill_publish,fill_whole,req_cdc)
	$(call formal_fail,req_cdc_r112,fault_order,ordered_kept,req_cdc)

# ============================================================
# Release 1.15 proofs
# ============================================================

# Release 1.12's proofs and planted faults on release 1.15's copy, whose
# proven units differ from release 1.12's in ID and in the tracker's eight
# completion slots, and a planted fault that fetches a ninth
R115_PROOFS := formal-r115-csr formal-r115-overflow formal-r115-owed formal-r115-room \
    formal-r115-wbuf formal-r115-wbuf-reset formal-r115-request
R115_FAULTS := formal-fault-r115-csr formal-fault-r115-overflow formal-fault-r115-owed \
    formal-fault-r115-room formal-fault-r115-wbuf formal-fault-r115-request

.PHONY: formal-r115 $(R115_PROOFS)
formal-r115: $(R115_PROOFS)

$(R115_PROOFS) $(R115_FAULTS): $(R115_DESIGN) | $(FORMAL_DIR)

formal-r115-csr:
	$(call formal_pass,csr_counters_r115,prove)
	$(call formal_pass,csr_counters_r115,cover)
	$(call formal_pass,csr_counters_r115,cross)

formal-r115-overflow:
	$(call formal_pass,overflow_r115,prove)
	$(call formal_pass,overflow_r115,cover)

formal-r115-owed:
	$(call formal_pass,rbuf_owed_r115,prove)
	$(call formal_pass,rbuf_owed_r115,prove_delay)
	$(call formal_pass,rbuf_owed_r115,cover)

formal-r115-room:
	$(call formal_pass,record_room_r115,prove)
	$(call formal_pass,record_room_r115,cover)
	$(call formal_pass,record_room_r115,cover_reset)

formal-r115-wbuf:
	$(call formal_pass,wbuf_depth_r115,prove)
	$(call formal_pass,wbuf_depth_r115,cover)

formal-r115-wbuf-reset:
	$(call formal_pass,wbuf_depth_r115,cover_reset)

formal-r115-request:
	$(call formal_pass,req_cdc_r115,prove_whole)
	$(call formal_pass,req_cdc_r115,cover)
	$(call formal_pass,req_cdc_r115,prove_order)
	$(call formal_pass,req_cdc_r115,cover_order)

# $(1): fault, $(2): source file, $(3): sed expression, $(4): lines that it
# must change in release 1.12's patched copy, when not one
plant_r115 = mkdir -p $(FAULT_SRC)/$(1) \
    && sed -e "$(3)" $(R115_SRC)/rtl/$(2) > $(FAULT_SRC)/$(1)/$(2) \
    && test "$$(diff $(R115_SRC)/rtl/$(2) $(FAULT_SRC)/$(1)/$(2) | grep -c '^>')" -eq $(or $(4),1)

.PHONY: formal-fault-r115 $(R115_FAULTS)
formal-fault-r115: $(R115_FAULTS)

formal-fault-r115-csr:
	# ERR_CORR_COUNT wraps instead of saturating
	$(call plant_r115,r115_csr_wrap,dob_csr.sv,s/corr_sum\[16\] ? 16'hFFFF : corr_sum\[15:0\]/corr_sum[15:0]/)
	# A counter write clears both bytes whatever the strobes
	$(call plant_r115,r115_csr_strobe,dob_csr.sv,s/(corr_count & ~byte_mask)/16'd0/)
	# A dropped resynchronization does not set COUNT_SAT
	$(call plant_r115,r115_csr_sat,dob_csr.sv,s/ | (|resync_lost);/;/)
	# A read buffer control error does not raise FATAL
	$(call plant_r115,r115_csr_fatal,dob_csr.sv,s/window_events\[0\] | window_events\[5\]}/window_events[0]}/)
	$(call formal_fail,csr_counters_r115,fault_wrap,corr_no_fall,csr_counters)
	$(call formal_fail,csr_counters_r115,fault_strobe,corr_value,csr_counters)
	$(call formal_fail,csr_counters_r115,fault_sat,count_sat,csr_counters)
	$(call formal_fail,csr_counters_r115,fault_fatal,fatal_raised,csr_counters)

formal-fault-r115-overflow:
	# The nine OVERFLOW faults of release 1.6 on release 1.12's copy
	$(call plant_r115,r115_never,dob_csr.sv,s/info_overflow <= info_overflow | .*;/info_overflow <= info_overflow;/)
	$(call plant_r115,r115_later,dob_csr.sv,s/ | (info_valid & window_info_valid)//)
	$(call plant_r115,r115_single,dob_csr.sv,s/(info_valid & window_info_valid)/window_info_valid/)
	$(call plant_r115,r115_kept,dob_csr.sv,s/info_overflow <= window_info_more;/info_overflow <= info_overflow | window_info_more;/)
	$(call plant_r115,r115_clear,dob_csr.sv,s/info_overflow <= window_info_more;/info_overflow <= 1'b0;/)
	$(call plant_r115,r115_more,dob_csr_events.sv,s/window_info_more <= keep_window .*/window_info_more <= 1'b0;/)
	$(call plant_r115,r115_restart,dob_csr_events.sv,/window_info_more <= keep_window/s/keep_window & //)
	$(call plant_r115,r115_reset,dob_csr.sv,s/info_overflow <= 1'b0;/info_overflow <= 1'b1;/)
	$(call plant_r115,r115_read,dob_csr.sv,/WORD_ERR_INFO: *read_value/s/info_overflow/1'b0/)
	$(call formal_fail,overflow_r115,fault_never,overflow_missed,overflow)
	$(call formal_fail,overflow_r115,fault_later,overflow_missed,overflow)
	$(call formal_fail,overflow_r115,fault_single,overflow_spurious,overflow)
	$(call formal_fail,overflow_r115,fault_kept,overflow_spurious,overflow)
	$(call formal_fail,overflow_r115,fault_clear,overflow_missed,overflow)
	$(call formal_fail,overflow_r115,fault_more,overflow_missed,overflow)
	$(call formal_fail,overflow_r115,fault_restart,overflow_spurious,overflow)
	$(call formal_fail,overflow_r115,fault_reset,overflow_spurious,overflow)
	$(call formal_fail,overflow_r115,fault_read,overflow_read,overflow)

formal-fault-r115-owed:
	# Reads launch while a count is owed
	$(call plant_r115,r115_rbuf_launch,dob_rbuf.sv,/assign launch /s/ & ~back_corr_owed//)
	# Fills launch while a count is owed
	$(call plant_r115,r115_rbuf_fill_launch,dob_rbuf.sv,/assign fill_launch /s/ & ~back_corr_owed//)
	# An owed count is settled in a cycle with a corrected pulse
	$(call plant_r115,r115_rbuf_send,dob_rbuf.sv,s/ & ~back_evt_pulse\[2\];/;/)
	# A corrected fill beat is not counted
	$(call plant_r115,r115_rbuf_fill_count,dob_rbuf.sv,/assign read_corrected /s/= beat_move/= hold_move/)
	# A fill beat with both codewords corrected counts once
	$(call plant_r115,r115_rbuf_fill_both,dob_rbuf.sv,/assign read_both /s/= beat_move/= hold_move/)
	# The collector does not count an owed codeword
	$(call plant_r115,r115_events_owed,dob_csr_events.sv,s/evt_pulse\[2\] | corr_owed/evt_pulse[2]/)
	$(call formal_fail,rbuf_owed_r115,fault_launch,owed_no_launch,rbuf_owed)
	$(call formal_fail,rbuf_owed_r115,fault_wrap,owed_no_wrap,rbuf_owed)
	$(call formal_fail,rbuf_owed_r115,fault_settle,owed_settled,rbuf_owed)
	$(call formal_fail,rbuf_owed_r115,fault_delay,owed_delay,rbuf_owed)
	$(call formal_fail,rbuf_owed_r115,fault_edges,owed_edges,rbuf_owed)
	$(call formal_fail,rbuf_owed_r115,fault_balance,owed_balance,rbuf_owed)
	$(call formal_fail,rbuf_owed_r115,fault_collect,owed_collected,rbuf_owed)
	$(call formal_fail,rbuf_owed_r115,fault_fill_launch,owed_no_launch,rbuf_owed)
	$(call formal_fail,rbuf_owed_r115,fault_fill_delay,owed_delay,rbuf_owed)
	$(call formal_fail,rbuf_owed_r115,fault_fill_count,owed_balance,rbuf_owed)
	$(call formal_fail,rbuf_owed_r115,fault_fill_both,owed_balance,rbuf_owed)

formal-fault-r115-room:
	# The window drains until 1,024 records are outstanding
	$(call plant_r115,r115_room_wide,dob_tracker.sv,s/((1 << CQ_BITS) - 3)/(1 << CQ_BITS)/)
	$(call formal_fail,record_room_r115,fault_room_wide,record_room,record_room)
	# A ninth completion record is fetched while eight wait in the slots
	$(call plant_r115,r115_slots_over,dob_tracker.sv,s/(32'(cq_slots) < CQ_SLOTS)/(32'(cq_slots) <= CQ_SLOTS)/)
	$(call formal_fail,record_room_r115,fault_slots_over,record_slots,record_room)

formal-fault-r115-wbuf:
	# The buffer takes a word with 512 held
	$(call plant_r115,r115_full_late,dob_wbuf.sv,s/!= 10'd512/!= 10'd513/)
	# The buffer fills at 256 words on 10-bit pointers
	$(call plant_r115,r115_full_early,dob_wbuf.sv,s/!= 10'd512/!= 10'd256/)
	# A read launches without the publish check
	$(call plant_r115,r115_unpublished,dob_wbuf.sv,s/ & (read_gray != publish_gray_seen)//)
	# The core side keeps a 9-bit copy of the read pointer
	$(call plant_r115,r115_seen_narrow,dob_wbuf.sv,s/logic \[9:0\] read_ptr_seen;/logic [8:0] read_ptr_seen;/)
	# The memory side keeps a 9-bit copy of the published pointer
	$(call plant_r115,r115_publish_narrow,dob_wbuf.sv,s/logic \[9:0\]  publish_gray_seen;/logic [8:0]  publish_gray_seen;/)
	# A write left over from before a crossing clear is published
	$(call plant_r115,r115_write_owned,dob_wbuf.sv,s/written     <= write_owned;/written     <= write_valid;/)
	$(call formal_fail,wbuf_depth_r115,fault_full_late,wbuf_full,wbuf_depth)
	$(call formal_fail,wbuf_depth_r115,fault_full_early,wbuf_ready,wbuf_depth)
	$(call formal_fail,wbuf_depth_r115,fault_unpublished,wbuf_underflow,wbuf_depth)
	$(call formal_fail,wbuf_depth_r115,fault_seen_narrow,wbuf_ready,wbuf_depth)
	$(call formal_fail,wbuf_depth_r115,fault_publish_narrow,wbuf_underflow,wbuf_depth)
	$(call formal_fail,wbuf_depth_r115,fault_write_owned,wbuf_published,wbuf_depth)

# As for release 1.9, the same fault from reset with a stop runs only by
# hand: sby -f wbuf_depth_r115.sby stopped_write_owned

formal-fault-r115-request:
	# A read request's pointer steps at the push, as in release 1.8
	$(call plant_r115,r115_publish_early,dob_req_cdc.sv,s/end else if (pushed) begin/end else if (push) begin/; s/assign push_ptr      = write_ptr + .*;/assign push_ptr      = write_ptr;/,2)
	# A fill request's pointer steps at the push
	$(call plant_r115,r115_fill_publish_early,dob_req_cdc.sv,s/end else if (fill_pushed) begin/end else if (fill_push) begin/; s/assign fill_push_ptr      = fill_write_ptr + .*;/assign fill_push_ptr      = fill_write_ptr;/,2)
	# The head's count is compared again on every cycle, modulo 2,048
	$(call plant_r115,r115_compare_each_cycle,dob_req_cdc.sv,s/assign req_ordered   = (ordered_ptr != read_ptr) | ordered_now;/assign req_ordered   = ((entry[read_ptr[2:0]][10:0] - words_done) == 11'd0) | ((entry[read_ptr[2:0]][10:0] - words_done) >= 11'd1024);/)
	# At 11 bits the solver's first traces differ from release 1.9's. The
	# read fault's presents an entry that the race left unwritten, so
	# read_pushed fails, and the fill fault's the push that met the reset
	$(call formal_fail,req_cdc_r115,fault_publish,read_pushed,req_cdc)
	$(call formal_fail,req_cdc_r115,fault_fill_publish,fill_whole,req_cdc)
	$(call formal_fail,req_cdc_r115,fault_order,ordered_kept,req_cdc)
