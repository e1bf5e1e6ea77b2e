// One tap lane of the tap array
//
// The lane holds the quadratic radius Q of its tap and the first difference
// D to the next word column. The first column of a walk loads both from the
// seeds, and every later column steps them with two 30-bit additions
// (Q += D, D += K). The weight is looked up from Q in the cycle after the
// step and is held for one more cycle, so that it meets the sample when the
// read data has reached the lane input register.
module ewa_tap_lane
  import ewa_pkg::*;
  import ewa_tables_pkg::*;
(
  input  logic                   radius_clk,
  input  logic                   pipeline_clk,

  // address cycle of the column
  input  logic                   column_first,
  input  logic [RADIUS_BITS-1:0] seed_q,
  input  logic [RADIUS_BITS-1:0] seed_d,
  input  logic [RADIUS_BITS-1:0] step_k,

  // weight stage
  input  logic                   weight_enable,
  input  logic [2:0]             radius_shift,

  // lane input stage
  input  logic [9:0]             sample,

  output logic [7:0]             weight,
  output logic [17:0]            product
);

  logic [RADIUS_BITS-1:0] radius;
  logic [RADIUS_BITS-1:0] difference;
  logic [14:0]            radius_scaled;
  logic                   radius_in_table;
  logic [7:0]             weight_next;
  logic [7:0]             weight_early;
  logic [7:0]             weight_late;
  logic [9:0]             sample_held;

  // Radius step. The clock runs only in address cycles of a column, so
  // these registers need no enable.
  always_ff @(posedge radius_clk) begin
    if (column_first) begin
      radius     <= seed_q;
      difference <= seed_d;
    end else begin
      radius     <= radius + difference;
      difference <= difference + step_k;
    end
  end

  // Table index Q >> (14 + shift). It is below 64 exactly when Q is not
  // negative and bits 28 down to 20 + shift are zero.
  assign radius_scaled   = radius[28:14] >> radius_shift;
  assign radius_in_table = !radius[RADIUS_BITS-1] && (radius_scaled[14:6] == '0);

  always_comb begin
    if (weight_enable && radius_in_table) begin
      weight_next = gauss_weight(radius_scaled[5:0]);
    end else begin
      weight_next = '0;
    end
  end

  // Weight and sample pipeline. These registers carry no reset, because
  // the sums take them only under the column valid bits.
  always_ff @(posedge pipeline_clk) begin
    weight_early <= weight_next;
    weight_late  <= weight_early;
    sample_held  <= sample;
    product      <= weight_late * sample_held;
  end

  assign weight = weight_late;

endmodule
