============================================
Sense-DOB buffers, crossings and memory port
============================================

The memory side of Sense-DOB is built from six units. ``dob_wbuf`` carries
write words from the core clock to the memory clock through three two-port
SRAMs, ``dob_req_cdc`` carries read and fill requests through two FIFOs of
flops, and ``dob_rbuf`` carries read beats back through three more two-port
SRAMs and fill beats through a FIFO of flops. ``dob_mem_mgr`` is the AXI4 manager on the memory port. It also holds
the completion crossing and the logic that isolates and clears every
crossing when one clock domain is reset. ``dob_ecc_enc`` and ``dob_ecc_dec``
implement the SEC-DED code of the memory port.

Every crossing keeps one pointer pair in Gray code, passed through the
two-flop synchronizer ``dob_sync`` of the reading side. Every SRAM output is
captured by a register next to the macro in the cycle in which it appears
and decoded in the next stage. Register banks load through ``dob_icg`` clock
gates with ``scan_en`` as test enable.

1. Units
========

The units, their clocks and their contents are listed below.

.. table:: Units of the memory side

   ===========  ==============================  =====================================================
   Unit         Clocks                          Contents
   ===========  ==============================  =====================================================
   dob_wbuf     clk_core_gated, clk_mem_gated   write stage and parity, attribute FIFO, buffer
                                                pointers, memory-side read, capture and parity check
   dob_req_cdc  clk_core_gated, clk_mem_gated   8-entry read and fill request FIFOs, pointers,
                                                ordered pointers
   dob_rbuf     clk_mem_gated, clk_core_gated   beat write and control-field code, space
                                                reservation, 8-entry fill crossing and its
                                                reservation, core-side read, fill turn, decode,
                                                output queue, event merge
   dob_mem_mgr  clk_mem_gated, clk_core_gated,  AW/W issue, completion order, B and R channels,
                clk_mem_free, clk_core_free     AR issue and the turn of reads and fills,
                                                completion crossing, peer reset watch,
                                                crossing clears, drain, stop handshake
   dob_ecc_enc  none (combinational)            check bits and poison, between the write buffer
                                                capture register and the issue registers
   dob_ecc_dec  none (combinational)            syndrome and correction, between the read buffer
                                                capture register and the output queue
   ===========  ==============================  =====================================================

2. Signals between the units
============================

The signals to and from the core logic, the SRAM wrappers, the clock
controller and the configuration events keep the names of the block's unit
boundaries. The signals below run only between the six units, and the top
connects them by name. Signals marked core are in the clk_core_gated domain,
the others in clk_mem_gated, and the crossing clears are asynchronous.

.. table:: Signals between the memory-side units

   ==================  =====  ============  ============  ============================================
   Signal              Width  From          To            Function
   ==================  =====  ============  ============  ============================================
   core_xclr_n         1      dob_mem_mgr   dob_wbuf,     core-side crossing clear, active low,
                                            dob_req_cdc,  asynchronous assertion
                                            dob_rbuf
   core_link_up        1      dob_mem_mgr   the same      the core side may use the crossings (core)
   mem_xclr_n          1      dob_mem_mgr   the same      memory-side crossing clear
   mem_link_up         1      dob_mem_mgr   the same      the memory side may use the crossings
   word_base           10     dob_wbuf      dob_req_cdc   words handed over before the last link-up
                                                          (core)
   word_credit         1      dob_mem_mgr   dob_wbuf      a buffer read may start this cycle
   word_pending        1      dob_wbuf      dob_mem_mgr   a buffer read started in the last cycle
   word_valid          1      dob_wbuf      dob_mem_mgr   the capture register holds a word
   word_data           64     dob_wbuf      dob_mem_mgr,  data in the capture register (encoder
                                            dob_ecc_enc   input data)
   word_addr           29     dob_wbuf      dob_mem_mgr   word address [31:3]
   word_cache          4      dob_wbuf      dob_mem_mgr   AWCACHE of the word
   word_prot           3      dob_wbuf      dob_mem_mgr   AWPROT of the word
   word_data_error     1      dob_wbuf      dob_mem_mgr,  parity error on a data half (encoder
                                            dob_ecc_enc   input poison)
   word_addr_error     1      dob_wbuf      dob_mem_mgr   parity error on the address
   word_check          8      dob_ecc_enc   dob_mem_mgr   check bits of the word (encoder output check)
   word_take           1      dob_mem_mgr   dob_wbuf      the captured word is taken
   req_valid           1      dob_req_cdc   dob_mem_mgr   the request FIFO has a head
   req_id              4      dob_req_cdc   dob_mem_mgr   head ARID
   req_addr            32     dob_req_cdc   dob_mem_mgr   head ARADDR
   req_len             8      dob_req_cdc   dob_mem_mgr   head ARLEN
   req_size            3      dob_req_cdc   dob_mem_mgr   head ARSIZE
   req_burst           2      dob_req_cdc   dob_mem_mgr   head ARBURST
   req_cache           4      dob_req_cdc   dob_mem_mgr   head ARCACHE
   req_prot            3      dob_req_cdc   dob_mem_mgr   head ARPROT
   req_ordered         1      dob_req_cdc   dob_mem_mgr   the head has reached its write count
   req_take            1      dob_mem_mgr   dob_req_cdc   the head is taken
   fill_req_valid      1      dob_req_cdc   dob_mem_mgr   the fill request FIFO has a head
   fill_req_ordered    1      dob_req_cdc   dob_mem_mgr   the fill head has reached its write count
   fill_req_entry      4      dob_req_cdc   dob_mem_mgr   window entry of the fill head
   fill_req_addr       29     dob_req_cdc   dob_mem_mgr   its word address [31:3]
   fill_req_cache      4      dob_req_cdc   dob_mem_mgr   its AWCACHE
   fill_req_prot       3      dob_req_cdc   dob_mem_mgr   its AWPROT
   fill_req_take       1      dob_mem_mgr   dob_req_cdc   the fill head is taken
   words_done          10     dob_mem_mgr   dob_req_cdc   completion count
   reserve_valid       1      dob_mem_mgr   dob_rbuf      a read is issued
   reserve_beats       9      dob_mem_mgr   dob_rbuf      its beats, ARLEN + 1
   rbuf_free           9      dob_rbuf      dob_mem_mgr   unreserved beats, 0 to 256
   fill_reserve        1      dob_mem_mgr   dob_rbuf      a fill is issued
   fill_room           1      dob_rbuf      dob_mem_mgr   the fill crossing has an unreserved place
   beat_valid          1      dob_mem_mgr   dob_rbuf      an R beat was captured at the port
   beat_id             5      dob_mem_mgr   dob_rbuf      its RID
   beat_data           64     dob_mem_mgr   dob_rbuf      its RDATA
   beat_resp           2      dob_mem_mgr   dob_rbuf      its RRESP
   beat_last           1      dob_mem_mgr   dob_rbuf      its RLAST
   beat_check          8      dob_mem_mgr   dob_rbuf      its RUSER
   dec_data_in         64     dob_rbuf      dob_ecc_dec   captured data with flips (decoder data_in,
                                                          core)
   dec_check_in        8      dob_rbuf      dob_ecc_dec   captured check bits (decoder check_in, core)
   dec_data_out        64     dob_ecc_dec   dob_rbuf      corrected data (decoder data_out, core)
   dec_corrected       1      dob_ecc_dec   dob_rbuf      a single error was corrected (core)
   dec_uncorrectable   1      dob_ecc_dec   dob_rbuf      the data is uncorrectable (core)
   wevt_parity         1      dob_mem_mgr   dob_rbuf      WBUF_PARITY at a completion (core)
   wevt_resp           1      dob_mem_mgr   dob_rbuf      MEM_RESP at a completion (core)
   wevt_hold           1      dob_rbuf      dob_mem_mgr   a MEM_RESP event is owed (core)
   ==================  =====  ============  ============  ============================================

Bits 2 to 0 of ``inject_req`` and ``inject_done`` connect to ``dob_wbuf``
and bits 6 to 3 to ``dob_rbuf``, whose ports are declared with those
ranges. ``back_evt_pulse``, ``back_evt_id`` and ``back_fatal`` come from
``dob_rbuf``, ``cmp_*``, ``mem_down``, ``core_drained``, ``mem_idle`` and the
memory port from ``dob_mem_mgr``. ``dob_req_cdc`` has no memory-side reset
input, since all its memory-side state is crossing state. In releases 1.0
to 1.8 one FIFO carries reads and fills, ``req_id`` has 5 bits and
``req_wseq`` carries the head's count to ``dob_mem_mgr``, which compares
it with the completion count itself, and the fill signals are absent.

3. Entry layouts
================

The layouts of the buffer entries and of the flop FIFOs are these. Bits of a
96-bit buffer entry are split over the three macros as [31:0], [63:32] and
[95:64].

.. table:: Entry layouts

   ==================  =========  ===========================================================
   Entry               Bits       Field
   ==================  =========  ===========================================================
   write buffer        [63:0]     data, with any injected flips
                       [92:64]    word address [31:3], with any injected flip
                       [93]       odd parity of data [31:0] before the flips
                       [94]       odd parity of data [63:32] before the flips
                       [95]       odd parity of the word address before the flips
   read buffer         [63:0]     RDATA
                       [71:64]    RUSER
                       [75:72]    RID
                       [77:76]    RRESP
                       [78]       RLAST
                       [83:79]    control check bits over [78:72], stored inverted
                       [95:84]    written 0, not read
   attribute FIFO      [15:12]    AWCACHE
   (4 entries)         [11:9]     AWPROT
                       [8:0]      write buffer index of the first word with these attributes
   request FIFO        [65:62]    ARID
   (8 entries)         [61:30]    ARADDR
                       [29:22]    ARLEN
                       [21:19]    ARSIZE
                       [18:17]    ARBURST
                       [16:13]    ARCACHE
                       [12:10]    ARPROT
                       [9:0]      rq_wseq minus word_base, modulo 1024
   fill request FIFO   [49:46]    window entry
   (8 entries)         [45:17]    word address [31:3]
                       [16:13]    AWCACHE of the entry
                       [12:10]    AWPROT of the entry
                       [9:0]      fill_rq_wseq minus word_base, modulo 1024
   fill crossing       [77:74]    window entry, RID [3:0]
   (8 entries)         [73:72]    RRESP
                       [71:64]    RUSER
                       [63:0]     RDATA
   completion FIFO     [2]        memory response error (BRESP not OKAY or BID not 0)
   (64 entries)        [1:0]      0 written, 2 written poisoned, 3 dropped
   ==================  =========  ===========================================================

Parity is odd, so an entry that reads as all zeros is an error. The control
check bits are stored inverted for the same reason. In releases 1.0 to 1.8
fill beats pass the read buffer, whose RID then has 5 bits ([76:72], with
RRESP at [78:77], RLAST at [79] and the check bits at [84:80]), the
request FIFO holds reads and fills with a 5-bit memory ARID in 67 bits,
and there is no fill request FIFO or fill crossing.

4. Write path
=============

4.1 Core side
-------------

``wb_ready`` comes from a register and is high when the buffer has room for
one more word and the attribute FIFO for one more entry after the current
cycle's handshake, and the link is up. A word accepted at clock edge n is
held in the write stage registers and written into the SRAM at edge n+1,
the end of the cycle after the handshake. The pointer that the memory side
samples moves two cycles later, at edge n+3, from registers that the core
link reset clears (``written``, ``publish_due``). A word whose AWCACHE or
AWPROT differ from the previous word's, and the first word after a
link-up, push an attribute entry, which is written at edge n. The
attribute pointer moves one edge later, at edge n+1, from a register of
the push (``attr_pushed``) that the core link reset clears, so a push that
meets a core reset's assertion is never published. Since the attribute
pointer moves two core cycles before the word's, the memory side never
sees a word before its attributes. In releases 1.0 to 1.8 the attribute
pointer moves at edge n, with the entry write, and the word's pointer at
edge n+2.

4.2 Memory side
---------------

The memory side reads a word when the buffer is not empty and
``word_credit`` is high, captures the SRAM output one edge later, checks
the three parity bits and passes the word on. ``dob_ecc_enc`` computes the
check bits from the captured data, inverting bits 0 and 1 for a data parity
error. A word with an address parity error is dropped. Every other word
moves to the queued register or straight to the issue registers, which
drive AW and W together. AWID is 0, AWLEN 0, AWSIZE 3, AWBURST INCR, WSTRB
0xFF and WLAST 1.

At most three words are between the SRAM read and the memory port, in the
capture register, the queued register and the issue registers.
``word_credit`` is high while fewer than three are there after counting the
pair that leaves the port in the same cycle. A word read at edge m leaves at
edge m+3 at the earliest, so this same-cycle term is what keeps one AW and
one W a clk_mem cycle with no bubble (1000 MB/s) when the fabric is always
ready. It puts ``mem_awready`` and ``mem_wready`` on a combinational path to
the SRAM read enable, for which the memory port's 3.2 ns input delay leaves
about 4 ns.

At most 64 words are between the SRAM read and their completion, the size
of the completion order list (section 5). A second limit keeps room for
every completion that the memory side may owe. It counts those 64 words
and the entries of the completion FIFO that the memory side has not yet
seen taken by the core, and ``word_credit`` is high only while that count
is below 66, the 64 FIFO entries and the two places of the B queue. Every
B response that the fabric can return then finds a place, even when the
core takes no completion, so BREADY never has to fall (section 5). With
the core clock stopped and the completion FIFO empty, the memory side
writes exactly 66 more words and then waits. Both
counts come from registers, so the limit adds nothing to the path from
``mem_awready``. Together the limits keep 1000 MB/s up to a B latency of
53 clk_mem cycles, measured with the workload run of the testbench at
raised B latencies. A slower fabric lowers the write rate and loses
nothing.

4.3 Latency
-----------

The stages of a word from the core handshake to the memory port are listed
below, without waiting on a full buffer.

.. table:: Write word latency

   =====================================  ===================================
   Step                                   Cycles
   =====================================  ===================================
   handshake to SRAM write                1 clk_core
   SRAM write to pointer move             2 clk_core (1 in releases 1.0 to 1.8)
   pointer synchronizer                   2 to 3 clk_mem
   read, capture, issue registers         3 clk_mem (AWVALID and WVALID high)
   =====================================  ===================================

5. Completions
==============

Each word taken from the capture register, issued or dropped, enters an
in-order list of up to 64 entries with two flags, written poisoned and
dropped. B responses enter a two-entry queue. A dropped word completes as
soon as it heads the list. Any other word completes with the next queued B
response, since writes with one AWID complete in issue order. Each
completion increments the completion count, which orders reads (section
6.1), and is written into the 64-entry completion FIFO, which the core side
presents on ``cmp_valid`` from a register. An entry once presented stays
until ``cmp_ready``.

The completion status and the events raised when the core takes a
completion are these.

.. table:: Completion status

   ==========================================  ==========  ==========================
   Word                                        cmp_status  Events
   ==========================================  ==========  ==========================
   written, BRESP OKAY and BID 0               0           none
   written, BRESP not OKAY or BID not 0        1           MEM_RESP
   written poisoned after a data parity error  2           WBUF_PARITY, and MEM_RESP
                                                           on a response error
   dropped after an address parity error       3           WBUF_PARITY
   ==========================================  ==========  ==========================

``mem_bready`` and ``mem_rready`` come from registers and are high except
at a memory stop (section 9). The B queue cannot overflow, because a word
is read from the write buffer only when its completion and those of all
older words have a place in the completion FIFO or the B queue (section
4.2). The R channel needs no such limit, since every beat of a read has
its place in the read buffer, and every fill beat its place in the fill
crossing, before the AR is issued (section 6.1).

6. Read path
============

6.1 Issue
---------

A read enters the request FIFO and a fill the fill request FIFO, each with
its count (``rq_wseq`` or ``fill_rq_wseq``) made relative to
``word_base``, the number of words handed over before the last link-up
(section 10.6). The core side writes the entry at the push and moves the
pointer that the memory side samples one edge later, from a register of
the push (``pushed``, ``fill_pushed``) that the core link reset clears.

Each FIFO keeps an ordered pointer on the memory side, between its read
pointer and its write pointer as seen there. In every cycle the entry at
the ordered pointer is compared with the completion count
(``words_done``). It has reached its count when its count minus
``words_done``, modulo 1024, is 0 or at least 512, and the ordered pointer
then moves past it at the next edge. Entries that the pointer has passed
stay ordered until they are taken, and the head is ordered
(``req_ordered``, ``fill_req_ordered``) when the pointer has passed it or
passes it in this cycle. Every compare is made with the count about 325
words ahead of the completions at most, and at most 13 behind them (specification,
section 16.7), so the modular compare is never ambiguous.

The memory manager loads a head into the AR registers when all of these
hold:

* the link is up, no drain is running and no stop is requested,
* the AR registers are free or being taken,
* for a read, its head is ordered and ``rbuf_free`` is at least ARLEN + 1,
* for a fill, its head is ordered and ``fill_room`` is high.

When a read and a fill are both ready they take turns (``prefer_fill``).
A fill is issued as a read of its word with ARID 16 + entry, ARLEN 0,
ARSIZE 3, INCR and the entry's AWCACHE and AWPROT. The load of a read
reserves ARLEN + 1 beats of the read buffer, and that of a fill one place
in the fill crossing. ``rbuf_free`` and ``fill_room`` are recomputed from
registers every cycle against the core's read pointers, so requests can
issue back to back. Since every beat has its place before the AR is
issued, ``mem_rready`` stays high except at a stop.

In releases 1.0 to 1.8 one FIFO holds reads and fills, its pointer moves
at the edge of the entry write, the memory manager compares the head's
``req_wseq`` with the count in every cycle while the head waits, and a
fill also needs ``rbuf_free`` for its beat (specification, sections 16.6
and 16.7).

6.2 Memory side
---------------

R beats are captured in the beat registers next to the port and written
into the read buffer at the next edge, with the control-field code. The
pointer that the core samples moves one cycle after the write. A beat with
RID 16 or more is a fill beat, and is written instead into the fill
crossing's entry, whose place was reserved at its AR, with its entry
number, RRESP, RUSER and RDATA. Its pointer also moves one cycle after the
write, from a register that the memory link reset clears. ``fill_room``
is a register, high while fewer than 8 places are reserved and not yet
freed by the core side's read pointer, as seen through a synchronizer.

6.3 Core side
-------------

The core side reads the buffer when it is not empty and fewer than four
beats are between the read and the output, counting the beat in flight
from the SRAM, the capture register and the three-entry output queue. A launch returns its
credit four cycles later, so four beats in flight stream one beat a cycle
with the credit taken from registers only, and ``rd_ready`` reaches no SRAM
pin. The injected flips (section 8.2) are applied after the capture
register. ``dob_ecc_dec`` corrects the data and ``dob_rbuf`` the control
fields, and the result enters the output queue, whose first entry drives
``rd_*``.

A fill beat shares the decoders. It is launched when the fill crossing
holds a beat and no corrected codeword is owed (interface reference,
section 8), and then in place of a read launch. In the next cycle, the
fill turn, the beat is decoded from its flop entry, and the held read
beat does not move on. The
fill crossing stores no control check bits, so the fill's control field
is formed from its entry, RRESP and RLAST 1, and its syndrome is that of
the injected flips alone. The decoded beat goes straight to the window on
``fill_valid``, ``fill_entry``, ``fill_data`` and ``fill_error``, which is
high when the response below is not OKAY. The read pointer of the fill
crossing moves at the end of the turn. A fill beat therefore reaches the
window two core cycles sooner than a read beat would through the store,
the capture register and the output queue, and delays the read beats
behind it by one core cycle.

The response returned on ``rd_resp`` is chosen in this order.

.. table:: Read response

   ============================================  ===============================
   Beat                                          rd_resp, rd_data
   ============================================  ===============================
   control fields uncorrectable                  SLVERR, data as decoded, RID
                                                 and RLAST as stored
   RRESP not OKAY                                RRESP, data as decoded
   data uncorrectable                            SLVERR, data uncorrected
   otherwise                                     OKAY, data corrected
   ============================================  ===============================

7. Codes
========

The data code is the (72,64) code of the Sense-DOB interface reference,
section 6. ``dob_ecc_enc`` gives check bit i as the XOR of the data bits
whose column has bit i set, and inverts bits 0 and 1 for a poisoned word.
``dob_ecc_dec`` flips the data bit whose column equals the syndrome, accepts
a syndrome of one bit as a check bit error, and flags every other non-zero
syndrome as uncorrectable, passing the data unchanged.

The control fields of a read buffer entry (RID, RRESP and RLAST, 7 bits) have
a SEC-DED code of five check bits with the weight-3 columns below, stored
inverted.

.. table:: Control-field code columns

   ==========  =====  =====  =====  =====  =====  =====  =====
   Bit         RID0   RID1   RID2   RID3   RESP0  RESP1  LAST
   ==========  =====  =====  =====  =====  =====  =====  =====
   Column      0x07   0x0B   0x0D   0x0E   0x13   0x15   0x16
   ==========  =====  =====  =====  =====  =====  =====  =====

In releases 1.0 to 1.8 the field has 8 bits with RID4, and the columns
are 0x07, 0x0B, 0x0D, 0x0E and 0x13 for RID0 to RID4, and 0x15, 0x16 and
0x19 for RESP0, RESP1 and LAST.

8. Events and error injection
=============================

8.1 Events
----------

``dob_rbuf`` drives ``back_evt_pulse``, ``back_evt_id`` and ``back_fatal``
from registers. Read events are raised when a read beat is decoded into
the output queue or a fill beat in its turn, write events when the core
takes a completion. A fill beat's events carry 16 + entry as their ID.

.. table:: Events raised by the memory side

   ===  ===========  ==================================================  ========
   Bit  Name         Raised for                                          ID
   ===  ===========  ==================================================  ========
   2    ECC_CORR     an R beat with a corrected data or control error    RID
   3    ECC_UNC      an R beat with uncorrectable data                   RID
   4    WBUF_PARITY  a completion with status 2 or 3                     0
   5    RBUF_CTRL    an R beat with uncorrectable control fields, also   RID as
                     on ``back_fatal``                                   stored
   6    MEM_RESP     an R beat with RRESP not OKAY, or a completion      RID, or
                     with a response error                               0
   ===  ===========  ==================================================  ========

``back_evt_id`` describes the lowest bit that pulses. Write events carry 0,
the AWID of every memory write. Bit 6 can be due from a read and a
completion in the same cycle. The completion's event is then counted as
owed and sent in a later cycle, and no new completion is presented while
one is owed, so at most three are ever owed and none is lost or merged.

8.2 Error injection
-------------------

Each ERR_INJECT bit acts on the next buffer access of its kind, pulses its
``inject_done`` bit, and does not act again until ``inject_req`` has been
seen low. Bits requested together flip the union of their bits. Bits 3 to
6 act on the next R beat to reach the decoders, a read beat as it is
fetched from the store or a fill beat in its turn, which never meet in
one cycle. On a fill beat bits 5 and 6 flip bits of its entry number.

.. table:: Injected flips

   ===  =============================  =================================================
   Bit  Applied at                     Flip
   ===  =============================  =================================================
   0    write buffer write             data bit 0
   1    write buffer write             data bit 32
   2    write buffer write             address bit 3
   3    read beat capture, fill turn   data bit 5
   4    read beat capture, fill turn   data bits 5 and 7
   5    read beat capture, fill turn   RID bit 0
   6    read beat capture, fill turn   RID bits 0 and 1
   ===  =============================  =================================================

Bit 4 flips data bits 5 and 7 rather than two neighbours, because the
columns of data bits 5 and 6 (0x15 and 0x16) differ in check bits 0 and 1
alone, the poison pattern, and would cancel the poison of a poisoned word.

9. Memory clock stop
====================

While ``mem_quiesce`` is high the manager starts no new AW/W pair and no
new AR, and reads nothing from the write buffer. A pair or an AR already
presented completes. Once no write and no read is outstanding and the AW,
W and AR registers are empty, RREADY and BREADY fall at the next edge, and
``mem_idle`` rises when all of them are low. Words held in the capture and
queued registers stay there across the stop. Since RREADY and BREADY stay
high until then, every outstanding response is taken and the stop
completes whether the core clock runs or not, whatever the order of the
two stop requests.

10. Resets
==========

10.1 Structure
--------------

Each crossing has state on both sides, in its pointers, their synchronizer
stages, the FIFOs, the memory-side pipeline and the completion count. It is cleared
by ``core_xclr_n`` on the core side and ``mem_xclr_n`` on the memory side,
both of which assert when either domain asks for a clear. The registers
that the other side samples (the published pointers and the flop FIFOs) are
cleared by these alone, never directly by their own domain's reset, so a
reset never changes them while the other side samples them.

Each side watches the other's reset port with a synchronizer on its own
free-running root, so it sees the reset even while its own gated clock is
stopped. When the memory side sees ``rst_core_n`` low it drops
``mem_link_up`` at the next edge, which stops every use of the crossings,
and raises its clear request one edge later. The core side does the same
for ``rst_mem_n``. The OR of the two requests feeds a reset synchronizer on
each free-running root, so each side's clear asserts at once and releases
on its own clock. A request rises only while the other domain is in reset
and after its own side has dropped its link, so no clear asserts while a
running side uses a crossing. The OR can only change while one request
rises and the other falls, when it is high on both sides of the change,
and a momentary low is filtered by the synchronizers, which release only
after two clean edges.

The generated resets and their value in shift mode are listed below.

.. table:: Generated resets

   ============================  ===================================  ==============  ====================================
   Reset                         Functional                           test_mode = 1   Clears
   ============================  ===================================  ==============  ====================================
   core watch reset              rst_core_n OR rst_mem_n              rst_core_n      core-side peer synchronizer and
                                                                                      clear request
   memory watch reset            rst_mem_n OR rst_core_n              rst_mem_n       memory-side peer synchronizer and
                                                                                      clear request
   core_xclr_n                   clear request, synchronized on       rst_core_n      core side of every crossing
                                 clk_core_free
   mem_xclr_n                    clear request, synchronized on       rst_mem_n       memory side of every crossing
                                 clk_mem_free
   core link reset               core_xclr_n AND rst_core_sync_n      rst_core_n      core-side crossing control
   memory link reset             mem_xclr_n AND rst_mem_sync_n        rst_mem_n       memory-side crossing control
   ============================  ===================================  ==============  ====================================

The watch registers are reset only while both reset ports are low, so they
keep working while their own domain alone is in reset, and both requests
are high while both domains are in reset. At the release of that reset
every watch register already holds its reset value except the first
synchronizer stage.

10.2 Assertion
--------------

The steps after a reset asserts, counted in edges of the other domain's
clock, are these.

.. table:: Reset assertion sequence

   =====================================================  =====================  =====================
   Step                                                   rst_core_n low         rst_mem_n low
   =====================================================  =====================  =====================
   peer synchronizer, two stages                          2 clk_mem              2 clk_core
   link dropped, issue and buffer writes stop             1 clk_mem              1 clk_core
   clear request, both crossing clears asserted           1 clk_mem              1 clk_core
   total                                                  32.0 ns                28.6 ns
   =====================================================  =====================  =====================

The specified minimum of 64 ns, eight clk_mem or nine clk_core cycles,
gives a factor of two over these totals for the synchronizer's
metastability window and an assertion just after an edge. No SRAM write pin
moves at a clear. The write buffer's write stage is cleared by the core
reset alone, and the read buffer's write enable falls with the link, one
cycle before the clear moves its address. In releases 1.0 to 1.6 the same
write stage register marks the word for publication, so a word accepted
just before a core stop is published after a memory reset that passes
during the stop; release 1.7 marks it with a copy that the clear also
clears (specification, section 14.4).

A push that meets a reset's assertion is never published. The request
FIFOs, the attribute FIFO and the fill crossing write the entry at the
push and move the published pointer one edge later, from a register of the push that the
link reset of the pushing side clears, as the buffers do. The link reset
clears that register at the assertion, whatever the entry's clock gate
and the pointer took at the edge. In releases 1.0 to 1.8 the request FIFO
and the attribute FIFO move the pointer at the edge of the entry write,
from a push that the core reset clears asynchronously, so a core reset
at that edge can publish an entry that was not written whole
(specification, section 16.8).

10.3 Release
------------

When the reset port rises, the peer synchronizer sees it after two edges,
the clear request falls two edges later, and each side's clear releases
after two edges of its own free-running clock. Each link comes up two
edges of its gated clock after that, so ``mem_down`` stays high for at
least two core cycles after every memory reset, even one that passed
entirely while the core clock was stopped. The core side releases its own
reset after two clk_core edges, well before the link comes up, and keeps
``mem_down`` high until then.

10.4 Stopped peer and both resets
---------------------------------

When the peer domain's gated clock is stopped, its watch and clear still
run on its free-running root. A stopped memory domain has nothing
outstanding, so a core reset then only clears the crossings, and the
memory side's link comes up again two cycles after its clock restarts.
When both domains are in reset, the watch resets hold both clear requests
high and every crossing is cleared at once.

10.5 Drain after a core reset
-----------------------------

A core reset leaves the memory side running. When the memory side sees the
core in reset it sets its drain flag. While the flag is set it issues
nothing, keeps RREADY and BREADY high, and drops every R beat and B
response. The words still in the write buffer and the memory-side pipeline
are discarded by the clear. A pair or an AR already presented on the port
completes. The flag clears once the core is out of reset and no write or
read is outstanding, and ``core_drained`` follows it through a two-flop
synchronizer that the core reset clears. The flag is set within three
clk_mem cycles of the assertion, well inside the 64 ns, so the core never
sees a drain reported that predates its reset. A stopped memory domain has
nothing outstanding and leaves the flag clear.

10.6 Word count after a memory reset
------------------------------------

A memory reset clears the completion count, while the core logic keeps
counting handed-over words for ``rq_wseq``. ``dob_wbuf`` therefore follows
its own count of handed-over words in ``word_base`` while the link is down
and freezes it when the link comes up, and ``dob_req_cdc`` stores
``rq_wseq`` or ``fill_rq_wseq`` minus ``word_base``. A core reset clears both counts.

11. Choices within the interface reference
==========================================

The points below are left open by the interface reference and settled as
shown.

.. table:: Design choices

   ========================================  ==========================================================
   Point                                     Choice
   ========================================  ==========================================================
   write buffer parity                       odd, computed before the injected flips
   control-field code                        five check bits, weight-3 columns, stored inverted
   read response precedence                  uncorrectable control, then memory error, then
                                             uncorrectable data (table in section 6.3)
   beat with uncorrectable control fields    delivered with SLVERR, RBUF_CTRL and back_fatal
   status of a poisoned word with a          2, with both WBUF_PARITY and MEM_RESP raised
   response error
   ID of write events                        0, the AWID
   injection of control bits                 RID bit 0 (bit 5), RID bits 0 and 1 (bit 6)
   injection bits set together               union of their flips
   words between buffer read and completion  64
   attribute FIFO                            4 entries
   request FIFOs                             8 reads and 8 fills (specification, section 16.9)
   fill beats                                a crossing of 8 flop entries, a place reserved at
                                             the AR, one core cycle of the decoders a beat
   AR channel, reads and fills both ready    alternate
   completion FIFO                           64 entries
   B queue                                   2 entries, with room for every B (section 5)
   mem_down after a memory reset             at least two core cycles
   ========================================  ==========================================================

12. Synthesis
=============

Each unit was synthesized alone at the slow corner (1.08 V, 125 C) with the
layout estimate of the technology LEF, on the RTL of commit 2ee065c. Clocks
were 7.142 ns and 8.000 ns with 3% setup uncertainty. The memory port had
the specified 3.2 ns budgets, SRAM outputs arrived at 5.4 ns and SRAM
inputs needed 0.5 ns. Ports between units had assumed budgets of 1.5 to
3.5 ns, except ``word_credit``, which leaves ``dob_mem_mgr`` at 4.4 ns in
that unit's run and was given 4.4 ns at ``dob_wbuf``. The results are listed
below. Logic cells exclude buffers and tie cells, and clock gates are
counted apart from the registers.

.. table:: Unit synthesis results

   ===========  =====  ===========  =========  ===========  ==========  ==============  ==============
   Unit         Cells  Logic cells  Registers  Clock gates  Area (um2)  Slack clk_core  Slack clk_mem
   ===========  =====  ===========  =========  ===========  ==========  ==============  ==============
   dob_wbuf     1029   1019         433        6            28,033      1.84 ns         0.32 ns
   dob_req_cdc  1114   1028         572        8            33,830      1.84 ns         1.66 ns
   dob_rbuf     1277   1142         438        4            29,021      0.13 ns         2.53 ns
   dob_mem_mgr  2143   2057         639        4            44,402      2.86 ns         0.23 ns
   dob_ecc_enc  145    145          0          0            2,105                       1.52 ns
   dob_ecc_dec  361    361          0          0            4,375       0.49 ns
   total        6069   5752         2082       22           141,765
   ===========  =====  ===========  =========  ===========  ==========  ==============  ==============

The slacks rest on the assumed budgets between units and are estimates.
The table predates the 64-entry completion FIFO and the completion credit
(section 4.2), which add 162 registers and about 1,300 logic cells to the
block, measured on the synthesized netlist of the whole block.
The worst paths are the credit from ``mem_awready`` to the write buffer
read pointer (``dob_wbuf``), the address parity result into the completion
order list (``dob_mem_mgr``), and the output queue enables, which depend on
``rd_ready`` and ``core_link_up`` (``dob_rbuf``).

The constraints of the block need these exceptions, each for the reason
given.

* The data inputs of the peer synchronizers (``rst_core_n`` and
  ``rst_mem_n``) and of every pointer synchronizer are asynchronous. The
  Gray pointer buses need a maximum delay of one period of the reading
  clock, so that their bits are not skewed by more than a cycle.
* The flop FIFOs (attribute, read and fill request, fill crossing and
  completion entries) are read on the other clock only after their
  pointer has crossed. Their data paths
  need the same maximum delay and no setup check against the reading clock.
* The watch registers' reset (the OR of both reset ports) releases
  asynchronously. Every register that it releases already holds its reset
  value, except a synchronizer's first stage, so its recovery check can be
  waived.
