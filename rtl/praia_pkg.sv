package praia_pkg;

  // sizing
  localparam int HOLD_DEPTH = 4;
  localparam int HOLD_INDEX_WIDTH = $clog2(HOLD_DEPTH);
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

  // stored primitive flags (byte 0 of a primitive in the buffer, restored to K28.5 on delivery)
  localparam int FLAG_CRC_ERROR = 0;
  localparam int FLAG_DELIMITER_ERROR = 1;
  localparam int FLAG_FRAME_END = 2;
  localparam int FLAG_IN_FRAME = 3;
  localparam int FLAG_BREAK_MARK = 4;

  // event queue code for BREAK (RRDY, ACK and NAK use their router link codes)
  localparam logic [1:0] EVENT_CODE_BREAK = 2'd0;

  // clock compensation
  localparam int ALIGN_INTERVAL = 2048;

  function automatic logic [31:0] scrambler_key(input logic [15:0] state);
    logic [15:0] lfsr;
    logic [31:0] key;
    lfsr = state;
    for (int i = 31; i >= 0; i--) begin
      key[i] = lfsr[15];
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
    end
    return key;
  endfunction

  function automatic logic [15:0] scrambler_next(input logic [15:0] state);
    logic [15:0] lfsr;
    lfsr = state;
    for (int i = 0; i < 32; i++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
    end
    return lfsr;
  endfunction

  function automatic logic [31:0] crc32_next(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] value;
    logic feedback;
    value = crc;
    for (int i = 31; i >= 0; i--) begin
      feedback = value[31] ^ data[i];
      value = {value[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return value;
  endfunction

  function automatic logic [8:0] gray9_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [3:0] gray4_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

endpackage
