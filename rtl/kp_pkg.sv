// Shared types and constants

`ifndef KP_GRADE
`define KP_GRADE 8
`endif

package kp_pkg;

  // sizes
  // Some constants serve only the testbenches and the model's mirror of
  // this package, so they are not referenced in every lint scope.
  /* verilator lint_off UNUSEDPARAM */
  localparam int GRADE        = `KP_GRADE;
  localparam int STAGES       = 12;
  localparam int STAGE_ABITS  = 12;
  localparam int DIRECT_ABITS = 16;
  localparam int SRAM_ABITS   = 19;
  localparam int TAG_BITS     = 12;
  localparam int EPOCH_BITS   = 4;
  localparam int KEY_BITS     = 128;
  localparam int SRAM_SLOTS   = 32;

  // key word types
  localparam logic [1:0] KW_IDLE      = 2'b00;
  localparam logic [1:0] KW_V4        = 2'b01;
  localparam logic [1:0] KW_V6_FIRST  = 2'b10;
  localparam logic [1:0] KW_V6_SECOND = 2'b11;

  // result status
  localparam logic [1:0] ST_MATCH    = 2'd0;
  localparam logic [1:0] ST_NO_ROUTE = 2'd1;
  localparam logic [1:0] ST_DROPPED  = 2'd2;
  localparam logic [1:0] ST_ERROR    = 2'd3;

  // table command targets
  localparam logic [3:0] TGT_DIRECT = 4'd0;
  localparam logic [3:0] TGT_STAGE0 = 4'd1;
  localparam logic [3:0] TGT_SRAM   = 4'd13;
  localparam logic [3:0] TGT_ROOT   = 4'd14;
  localparam logic [3:0] TGT_FENCE  = 4'd15;

  // entry type bits
  localparam logic [1:0] ENTRY_LEAF = 2'b00;
  localparam logic [1:0] ENTRY_TAIL = 2'b01;
  /* verilator lint_on UNUSEDPARAM */

  typedef struct packed {
    logic        valid;
    logic [15:0] next_hop;
    logic [7:0]  prefix_len;
    logic [2:0]  ecmp_size;
  } leaf_t;

  typedef struct packed {
    logic [3:0]  target;
    logic        publish;
    logic [19:0] addr;
    logic [35:0] data;
  } table_cmd_t;

  typedef enum logic [2:0] {
    OP_NONE  = 3'd0,
    OP_V4    = 3'd1,
    OP_V6    = 3'd2,
    OP_WRITE = 3'd3,
    OP_SCRUB = 3'd4
  } op_e;

  // One lane slot as it travels the pipeline. A write or scrub slot carries
  // its table command in key[60:0] to keep the pipeline registers narrow.
  typedef struct packed {
    op_e          op;
    logic         second_pass;
    logic [11:0]  tag;
    logic [127:0] key;
    logic [3:0]   epoch;
    logic         gen;
    logic         busy;
    logic [3:0]   next_stage;
    logic [11:0]  next_addr;
    logic [6:0]   depth;
    leaf_t        dflt;
    logic         done;
    logic [1:0]   status;
    logic         tail;
    logic [18:0]  sram_addr;
  } lane_t;

  typedef struct packed {
    logic [11:0] tag;
    logic [1:0]  status;
    logic [15:0] next_hop;
    logic [7:0]  prefix_len;
    logic [2:0]  ecmp_member;
  } result_t;

  typedef struct packed {
    logic       valid;
    result_t    result;
    logic [3:0] epoch;
    logic       gen;
  } result_event_t;

  typedef struct packed {
    logic        valid;
    logic [3:0]  source;
    logic [3:0]  kind;
    logic [23:0] info;
  } error_event_t;

  // Take the whole key so that callers pass lane_t.key without a cast
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic table_cmd_t cmd_from_key(input logic [127:0] key);
    return table_cmd_t'(key[60:0]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [127:0] key_from_cmd(input table_cmd_t cmd);
    return {67'd0, cmd};
  endfunction

endpackage
