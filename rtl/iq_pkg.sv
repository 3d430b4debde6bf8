package iq_pkg;

  localparam int REG_W = 8;
  localparam int REGS = 256;
  localparam int BANKS = 8;
  localparam int ROWS = 32;
  localparam int SLOTS = 5;
  localparam int PTR_W = 7;
  localparam int IDX_W = 6;
  localparam int ROB_W = 8;
  localparam int FILL_W = 3;
  localparam int WORD_W = 46;
  localparam int CAM_ENTRIES = 8;
  localparam int GROUP = 4;
  localparam int SOURCES = 8;
  localparam int LANES = 4;
  localparam int PORTS = 4;
  localparam int PAYLOAD_W = 71;

  // issue ports
  localparam logic [1:0] PORT_ALU0 = 2'd0;
  localparam logic [1:0] PORT_ALU1 = 2'd1;
  localparam logic [1:0] PORT_LS = 2'd2;
  localparam logic [1:0] PORT_FP = 2'd3;

  // dispatch classes
  localparam logic [1:0] CLASS_ALU = 2'd0;
  localparam logic [1:0] CLASS_LS = 2'd1;
  localparam logic [1:0] CLASS_FP = 2'd2;

  // source link kinds
  localparam logic [1:0] LINK_NONE = 2'd0;
  localparam logic [1:0] LINK_POINTER = 2'd1;
  localparam logic [1:0] LINK_CAM = 2'd2;
  localparam logic [1:0] LINK_RELINK = 2'd3;

  // the reorder buffer holds fewer than 128 uops, so the wrap bit settles the order
  function automatic logic younger(input logic [ROB_W-1:0] age, input logic [ROB_W-1:0] point);
    if (age[7] == point[7]) begin
      return age[6:0] > point[6:0];
    end
    return age[6:0] < point[6:0];
  endfunction

endpackage
