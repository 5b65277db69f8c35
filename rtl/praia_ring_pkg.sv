package praia_ring_pkg;

  // slot layout
  typedef struct packed {
    logic valid;
    logic [1:0] owner;
    logic [3:0] kind;
    logic [3:0] phy;
    logic [31:0] data;
  } ring_word_t;

  localparam int RING_BITS = $bits(ring_word_t);

  // eastbound kinds
  localparam logic [3:0] KIND_START = 4'h1;
  localparam logic [3:0] KIND_CONTROL = 4'h2;
  localparam logic [3:0] KIND_RESTART = 4'h3;
  localparam logic [3:0] KIND_READ = 4'h4;
  localparam logic [3:0] KIND_RESPONSE = 4'h5;

  // westbound kinds
  localparam logic [3:0] KIND_READ_DATA = 4'h8;
  localparam logic [3:0] KIND_STATUS = 4'h9;
  localparam logic [3:0] KIND_ERROR = 4'hA;
  localparam logic [3:0] KIND_ADDR_HIGH = 4'hB;
  localparam logic [3:0] KIND_ADDR_LOW = 4'hC;
  localparam logic [3:0] KIND_REQUEST = 4'hD;

  // error pre-counters in the partition; the ERROR amount field holds the widest
  localparam int ERR_AMOUNT_BITS = 11;
  localparam int ERR_GAP_CYCLES = 8;

  // pre-counter width of each error kind, from its shortest repeat over the first flush window
  function automatic int err_count_bits(int kind);
    case (kind)
      praia_pkg::ERR_CRC, praia_pkg::ERR_FRAME: return 10;
      praia_pkg::ERR_OPEN_REQUEST, praia_pkg::ERR_OPEN_REJECT: return 8;
      praia_pkg::ERR_LOCK_LOSS: return 7;
      praia_pkg::ERR_FORCED_STOP: return 5;
      default: return ERR_AMOUNT_BITS;
    endcase
  endfunction

  // status message stop count
  localparam int STOP_BITS = 3;

  localparam ring_word_t RING_EMPTY = '0;

endpackage
