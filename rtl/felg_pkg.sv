package felg_pkg;

  // slots and frames
  localparam int MAX_SLOTS = 4;

  // twiddle RAM read, request cycle to data
  localparam int TW_LATENCY = 4;

  // bank read, request cycle to data at the wrapper's output
  localparam int BANK_LATENCY = 2;

  // FIFO between core_clk and dac_clk
  localparam int FIFO_DEPTH = 16;

  // bank states as seen in SLOT_STATUS
  localparam logic [1:0] BANK_FREE = 2'd0;
  localparam logic [1:0] BANK_LOAD = 2'd1;
  localparam logic [1:0] BANK_XFORM = 2'd2;
  localparam logic [1:0] BANK_PLAY = 2'd3;

  // slot modes
  localparam logic [1:0] MODE_LTE_NORMAL = 2'd0;
  localparam logic [1:0] MODE_LTE_EXTENDED = 2'd1;
  localparam logic [1:0] MODE_NR_30K = 2'd2;

  // core copy of one slot's configuration
  typedef struct packed {
    logic enable;
    logic [1:0] route;
    logic [1:0] mode;
    logic [1:0] window;
    logic [10:0] scale;
    logic [31:0] freq;
    logic [15:0] gain0;
    logic [15:0] gain1;
  } slot_cfg_t;

  // status of one slot for the register file
  typedef struct packed {
    logic [15:0] count;
    logic busy;
    logic playing;
    logic [1:0] bank_a;
    logic [1:0] bank_b;
    logic [31:0] start_frame;
  } slot_status_t;

endpackage
