// Common sizes, rows and unit-to-unit messages
package flexen_pkg;

  localparam int ALLOC_IDS = 1024;
  localparam int INDEX_BITS = 10;
  localparam int ONU_BITS = 8;
  localparam int MAX_STRUCTURES = 512;

  // bank operations
  typedef enum logic [2:0] {
    OP_SWEEP = 3'd0,
    OP_GRANT = 3'd1,
    OP_FINAL = 3'd2,
    OP_CONTRACT_READ = 3'd3,
    OP_CONTRACT_WRITE = 3'd4,
    OP_ESTIMATE_READ = 3'd5
  } bank_op_t;

  // estimate row
  typedef struct packed {
    logic [1:0] spare;
    logic [2:0] age;
    logic [15:0] frame_grant;
    logic [18:0] granted_total;
    logic [23:0] estimate;
  } estimate_row_t;

  // contract row
  typedef struct packed {
    logic [7:0] onu;
    logic [3:0] weight;
    logic [11:0] fixed;
    logic [11:0] assured;
    logic [11:0] nonassured;
    logic [15:0] maximum;
  } contract_row_t;

  // burst profile row
  typedef struct packed {
    logic [15:0] reserved;
    logic fwi;
    logic ploam;
    logic [1:0] profile;
    logic [11:0] overhead;
  } profile_row_t;

  // report to a bank
  typedef struct packed {
    logic [7:0] local_index;
    logic [2:0] map_number;
    logic [23:0] backlog;
  } bank_report_t;

  // request to a bank from the centre
  typedef struct packed {
    bank_op_t op;
    logic [7:0] local_index;
    logic [1:0] level;
    logic [15:0] request;
    logic [63:0] write_data;
  } bank_request_t;

  // level-list entry: bound in 128-unit steps (levels 0, 1) or weight (levels 2, 3)
  typedef struct packed {
    logic [5:0] quantum_code;
    logic [9:0] index;
  } list_entry_t;

  // sweep result
  typedef struct packed {
    logic [3:0] listed;
    logic [5:0] fixed_bound;
    logic [5:0] assured_bound;
    logic [3:0] weight;
  } sweep_result_t;

  // grant result
  typedef struct packed {
    logic [15:0] grant;
    logic [7:0] onu;
    logic remains;
  } grant_result_t;

  // final-pass result
  typedef struct packed {
    logic [15:0] frame_grant;
    logic [7:0] onu;
  } final_result_t;

  // frame settings, copied at frame start
  typedef struct packed {
    logic [15:0] frame_length;
    logic [11:0] max_overhead;
    logic [7:0] quantum;
    logic [2:0] poll_frames;
    logic [7:0] poll_units;
  } frame_config_t;

endpackage
