// Shared constants and bus types of the receive mapper.
package gfprx_pkg;

  // SIZES
  localparam int SLOTS = 20;
  localparam int TRIB_MAX = 20;
  localparam int PAGES = 128;
  localparam int BANKS = 8;
  localparam int FRAME_WORDS = 956;
  localparam int ROW_WORDS = 239;

  // PAGE JOIN, ASSEMBLER TO SCHEDULER
  typedef struct packed {
    logic [4:0] chan;
    logic [6:0] page;
    logic [8:0] bytes;   // 1 to 256
    logic       sop;
    logic       eop;
    logic       error;
    logic [2:0] bank;    // start bank of the page
  } page_join_t;

  // BUFFER WRITE PORT, FROM FLOPS
  typedef struct packed {
    logic         en;
    logic [2:0]   bank;
    logic [7:0]   addr;
    logic [127:0] data;
  } buffer_write_t;

endpackage
