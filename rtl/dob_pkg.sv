// ----------------------------------------------------------------------------
// dob_pkg.sv
// Shared sizes and request types of the replica side
// ----------------------------------------------------------------------------

package dob_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int QUEUE_DEPTH    = 10;
  localparam int WINDOW_ENTRIES = 16;
  localparam int TAG_BITS       = 7;
  localparam int TAG_COUNT      = 1 << TAG_BITS;
  localparam int TAG_PTR_BITS   = TAG_BITS + 1;
  localparam int SEQ_BITS       = 10;

  // --------------------------------------------------------------------------
  // Request queue entry
  // --------------------------------------------------------------------------

  // One entry holds a W beat or an AR. A read carries its length, size and
  // burst type in the low bits of the data field, which it does not use.
  typedef struct packed {
    logic        read;
    logic [3:0]  id;
    logic [31:0] addr;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [63:0] data;
    logic [7:0]  strb;
    logic        first;
    logic        last;
  } request_t;

  localparam int REQUEST_BITS = $bits(request_t);

  // Read fields inside the data field
  localparam int READ_LEN_LSB   = 0;
  localparam int READ_SIZE_LSB  = 8;
  localparam int READ_BURST_LSB = 11;

  // --------------------------------------------------------------------------
  // AXI codes
  // --------------------------------------------------------------------------

  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_INCR  = 2'b01;
  localparam logic [1:0] BURST_WRAP  = 2'b10;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Completion record of one drained word
  // --------------------------------------------------------------------------

  // tag_limit is the oldest tag that may still own an undrained word when
  // this word leaves the drain stage.
  typedef struct packed {
    logic                    discard;
    logic                    has_second;
    logic [TAG_BITS-1:0]     tag_first;
    logic [TAG_BITS-1:0]     tag_second;
    logic [TAG_PTR_BITS-1:0] tag_limit;
  } completion_t;

  localparam int COMPLETION_BITS = $bits(completion_t);

endpackage
