// Shared types of the core
package ewa_pkg;

  // staged settings, as loaded from the APB registers
  typedef struct packed {
    logic [7:0]  sharpness;
    logic [7:0]  col_first;
    logic [7:0]  col_last;
    logic [10:0] line_first;
    logic [10:0] line_last;
    logic [2:0]  box_rows_m1;
    logic [1:0]  box_words_m1;
    logic [8:0]  line_words;
  } settings_t;

  // sticky status bits
  localparam int STATUS_ZERO_WEIGHT  = 0;
  localparam int STATUS_LATE_ROW     = 1;
  localparam int STATUS_LINE_LENGTH  = 2;
  localparam int STATUS_CHROMA_ORDER = 3;
  localparam int STATUS_BITS         = 4;

  localparam int RADIUS_BITS = 30;

endpackage
