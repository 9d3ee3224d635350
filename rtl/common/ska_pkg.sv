// Shared sizes, op codes and status codes of the storage-key cache.
package ska_pkg;

  // SIZING
  localparam int IFT_ENTRIES  = 16;  // allowed 16 to 48
  localparam int WB_BUFFERS   = 4;
  localparam int FILL_BUFFERS = 4;
  localparam int LINESET_OPS  = 4;   // line sets of one range set in one slice
  localparam int REQ_CREDITS  = IFT_ENTRIES - WB_BUFFERS - LINESET_OPS;
  localparam int PARK_SLOTS   = REQ_CREDITS + LINESET_OPS;
  localparam int ENTRY_BITS   = 6;
  localparam int QUEUE_DEPTH  = 8;
  localparam int MERGE_DEPTH  = 32;

  // OPS AT THE PORT
  localparam logic [2:0] OP_FETCH  = 3'd0;
  localparam logic [2:0] OP_STORE  = 3'd1;
  localparam logic [2:0] OP_SETKEY = 3'd2;
  localparam logic [2:0] OP_RANGE  = 3'd3;

  // OPS AT THE SLICE
  localparam logic [3:0] SOP_FETCH   = 4'd0;
  localparam logic [3:0] SOP_STORE   = 4'd1;
  localparam logic [3:0] SOP_SETKEY  = 4'd2;
  localparam logic [3:0] SOP_LINESET = 4'd8;
  localparam logic [3:0] SOP_SCRUB   = 4'd9;
  localparam logic [3:0] SOP_COPY    = 4'd10;

  // RESPONSE STATUS
  localparam logic [2:0] ST_OK     = 3'd0;
  localparam logic [2:0] ST_PROT   = 3'd1;
  localparam logic [2:0] ST_UNCORR = 3'd2;
  localparam logic [2:0] ST_BADOP  = 3'd3;

  // SEQUENCER COMPLETION KINDS
  localparam logic [1:0] SEQ_LINESET = 2'd0;
  localparam logic [1:0] SEQ_SCRUB   = 2'd1;
  localparam logic [1:0] SEQ_COPY    = 2'd2;

  // SPARE MODES
  localparam logic [1:0] SPARE_NONE   = 2'd0;
  localparam logic [1:0] SPARE_MIRROR = 2'd1;
  localparam logic [1:0] SPARE_MAPPED = 2'd2;

endpackage
