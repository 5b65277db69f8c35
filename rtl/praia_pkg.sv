package praia_pkg;

  // sizing
  localparam int HOLD_DEPTH = 8;
  localparam int TX_QUEUE_DEPTH = 8;
  localparam int EVENT_DEPTH = 8;
  localparam int FORCE_STOP_CYCLES = 32;

  // primitive framing
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [3:0] K_PRIMITIVE = 4'b0001;

  // primitive types (byte 1)
  localparam logic [7:0] PRIM_ALIGN = 8'h01;
  localparam logic [7:0] PRIM_NOTIFY = 8'h02;
  localparam logic [7:0] PRIM_RRDY = 8'h10;
  localparam logic [7:0] PRIM_ACK = 8'h11;
  localparam logic [7:0] PRIM_NAK = 8'h12;
  localparam logic [7:0] PRIM_BREAK = 8'h13;
  localparam logic [7:0] PRIM_SOF = 8'h20;
  localparam logic [7:0] PRIM_EOF = 8'h21;
  localparam logic [7:0] PRIM_SOAF = 8'h22;
  localparam logic [7:0] PRIM_EOAF = 8'h23;
  localparam logic [7:0] PRIM_OPEN_ACCEPT = 8'h30;
  localparam logic [7:0] PRIM_OPEN_REJECT = 8'h31;
  localparam logic [7:0] PRIM_CLOSE = 8'h32;
  localparam logic [7:0] PRIM_DONE = 8'h33;

  localparam logic [31:0] ALIGN_DWORD = {8'h00, 8'h00, PRIM_ALIGN, K28_5};
  localparam logic [31:0] IDLE_DWORD = 32'h0000_0000;

  // router link events
  localparam logic [1:0] EVENT_NONE = 2'd0;
  localparam logic [1:0] EVENT_RRDY = 2'd1;
  localparam logic [1:0] EVENT_ACK = 2'd2;
  localparam logic [1:0] EVENT_NAK = 2'd3;

  // OPEN bus request kinds
  localparam logic [1:0] REQ_OPEN = 2'd0;
  localparam logic [1:0] REQ_BREAK = 2'd1;
  localparam logic [1:0] REQ_STOP = 2'd2;

  // connection states
  localparam logic [1:0] CONN_IDLE = 2'd0;
  localparam logic [1:0] CONN_REQUEST = 2'd1;
  localparam logic [1:0] CONN_CONNECTED = 2'd2;
  localparam logic [1:0] CONN_DONE = 2'd3;

  // OPEN address frame
  localparam logic [3:0] FRAME_TYPE_OPEN = 4'd1;
  localparam logic [3:0] RATE_3G = 4'd9;
  localparam logic [3:0] RATE_6G = 4'd10;
  localparam int OPEN_FRAME_DWORDS = 6;

  // error counter indices
  localparam int ERR_CRC = 0;
  localparam int ERR_INVALID_DWORD = 1;
  localparam int ERR_OVERFLOW = 2;
  localparam int ERR_EVENT_OVERFLOW = 3;
  localparam int ERR_ADDRESS_FRAME = 4;
  localparam int ERR_OPEN_REQUEST = 5;
  localparam int ERR_OPEN_REJECT = 6;
  localparam int ERR_BREAK_RECEIVED = 7;
  localparam int ERR_BREAK_SENT = 8;
  localparam int ERR_NAK_RECEIVED = 9;
  localparam int ERR_FRAME = 10;
  localparam int ERR_LOCK_LOSS = 11;
  localparam int ERR_FORCED_STOP = 12;
  localparam int ERR_CLOSE = 13;
  localparam int ERR_DONE = 14;
  localparam int ERR_DELIMITER = 15;

  // scrambler and crc
  localparam logic [15:0] SCRAMBLER_SEED = 16'hFFFF;
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

endpackage
