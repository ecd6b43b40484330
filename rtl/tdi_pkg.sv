// Types and sizes shared by the sequencer and the datapath
package tdi_pkg;

  typedef struct packed {
    logic       valid;
    logic       sweep;
    logic       first;
    logic [6:0] word;
    logic       buffer;
    logic       a_odd;
    logic       same;
    logic [5:0] fy;
    logic [3:0] xi;
    logic       acc_read;
    logic       acc_write;
    logic       out;
    logic       partial;
    logic [2:0] slot;
  } token_t;

  // Pixels in a row-memory word
  localparam int WORD_PIXELS = 4;

  // X window depth in words (w-3 .. w+3)
  localparam int WINDOW_WORDS = 7;

endpackage
