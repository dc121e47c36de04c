// ----------------------------------------------------------------------------
// jb2_pkg.sv    shared sizes, codes and bus types
// ----------------------------------------------------------------------------

package jb2_pkg;

  // Match lanes and dictionary
  parameter int N_LANES       = 6;
  parameter int BANK_SYMBOLS  = 32;
  parameter int MAX_SYMBOLS   = N_LANES * BANK_SYMBOLS;
  parameter int SYMBOL_BITS   = 8;
  parameter int LANE_BITS     = 3;
  parameter int SLOT_BITS     = 5;
  parameter int SCORE_BITS    = 11;

  // Record types, bits [15:12] of a header word
  parameter logic [3:0] REC_PAGE      = 4'h1;
  parameter logic [3:0] REC_SYMBOL    = 4'h2;
  parameter logic [3:0] REC_COMPONENT = 4'h3;
  parameter logic [3:0] REC_CODE      = 4'h4;
  parameter logic [3:0] REC_END       = 4'h5;
  parameter logic [3:0] REC_INSTANCE  = 4'h6;

  // Jobs from the search side to the coding side
  parameter logic [1:0] JOB_PAGE      = 2'd0;
  parameter logic [1:0] JOB_COMPONENT = 2'd1;
  parameter logic [1:0] JOB_DECODE    = 2'd2;
  parameter logic [1:0] JOB_END       = 2'd3;

  // Match decisions
  parameter logic [1:0] MATCH_NONE    = 2'd0;
  parameter logic [1:0] MATCH_REFINE  = 2'd1;
  parameter logic [1:0] MATCH_EXACT   = 2'd2;

  typedef struct packed {
    logic [1:0]             kind;
    logic                   decode;
    logic [1:0]             log_strips;
    logic [15:0]            instances;
    logic                   buffer;
    logic [15:0]            x;
    logic [15:0]            y;
    logic [4:0]             width_m1;
    logic [4:0]             height_m1;
    logic [1:0]             match;
    logic [SYMBOL_BITS-1:0] symbol;
    logic [LANE_BITS-1:0]   bank;
    logic [SLOT_BITS-1:0]   slot;
    logic [4:0]             symbol_width_m1;
    logic [4:0]             symbol_height_m1;
  } job_t;

  // Memory BIST command, broadcast to the collars of one clock domain
  typedef struct packed {
    logic       active;
    logic       access;
    logic       write;
    logic       data;
    logic [8:0] addr;
  } bist_cmd_t;

endpackage
