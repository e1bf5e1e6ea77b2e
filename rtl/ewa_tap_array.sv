// Tap array with compaction, lanes, adder trees and column accumulators
//
// The walker sends one column token in the cycle its read address is at the
// banks, and the captured words arrive two cycles later. The lanes step
// their radius in the token cycle, weigh in the next, and multiply once the
// compacted words sit in the lane inputs. Two adder trees sum the 3*ROWS
// products and weights of a column, and the accumulators add the columns of
// one kind until its last column, after which the sums go to the normalizer.
module ewa_tap_array
  import ewa_pkg::*;
#(
  parameter int ROWS = 7
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // column token from the walker
  input  logic                                col_valid,
  input  logic                                col_first,
  input  logic                                col_last,
  input  logic                                col_kind,
  input  logic                                col_box_empty,
  input  logic                                col_chroma_kind,
  input  logic                                col_word_parity,
  input  logic [2:0]                          col_shift,
  input  logic [ROWS-1:0]                     col_row_mask,
  input  logic [3:0]                          col_write_bank,
  input  logic                                col_pixel_last,
  input  logic [1:0]                          col_flags,
  input  logic [3*ROWS-1:0][RADIUS_BITS-1:0]  seed_q,
  input  logic [3*ROWS-1:0][RADIUS_BITS-1:0]  seed_d,
  input  logic [RADIUS_BITS-1:0]              seed_k,

  // captured read data of every bank
  input  logic [ROWS:0][31:0]                 bank_data,

  // sums of one kind, to the normalizer
  output logic                                sum_valid,
  output logic                                sum_kind,
  output logic                                sum_box_empty,
  output logic                                sum_pixel_last,
  output logic [1:0]                          sum_flags,
  output logic [14:0]                         weight_sum,
  output logic [24:0]                         product_sum
);

  localparam int LANES    = 3 * ROWS;
  localparam int PARTIALS = (ROWS + 1) / 2;

  // token fields that travel to the sums
  typedef struct packed {
    logic       first;
    logic       last;
    logic       kind;
    logic       box_empty;
    logic       pixel_last;
    logic [1:0] flags;
  } column_control_t;

  column_control_t column_in;
  column_control_t control_stage [1:6];
  logic [6:1]      valid_stage;

  logic radius_clk;
  logic pipeline_clk;
  logic pipeline_active;

  // weight stage fields, taken with the radius step
  logic [RADIUS_BITS-1:0] step_k;
  logic [ROWS-1:0]        row_mask_1;
  logic                   chroma_kind_1;
  logic                   word_parity_1;
  logic [2:0]             shift_1;
  logic [3:0]             write_bank_1;
  logic [3:0]             write_bank_2;

  logic [LANES-1:0]       weight_enable;
  logic [LANES-1:0][9:0]  lane_sample;
  logic [LANES-1:0][7:0]  lane_weight;
  logic [LANES-1:0][17:0] lane_product;

  logic [7:0][9:0]        row_weight;
  logic [12:0]            column_weight;
  logic [12:0]            weight_4;
  logic [12:0]            weight_5;
  logic [12:0]            weight_6;

  logic [ROWS-1:0][19:0]     row_product;
  logic [PARTIALS-1:0][20:0] partial_product;
  logic [PARTIALS-1:0][20:0] partial_5;
  logic [3:0][20:0]          partial_padded;
  logic [22:0]               column_product;
  logic [22:0]               product_6;

  // clock gates
  assign pipeline_active = |valid_stage;

  ewa_clock_gate u_radius_gate (
    .clk         (clk),
    .enable      (col_valid),
    .test_enable (scan_en),
    .gated_clk   (radius_clk)
  );

  ewa_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_active),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // column control pipeline
  assign column_in.first      = col_first;
  assign column_in.last       = col_last;
  assign column_in.kind       = col_kind;
  assign column_in.box_empty  = col_box_empty;
  assign column_in.pixel_last = col_pixel_last;
  assign column_in.flags      = col_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      for (int stage = 1; stage <= 6; stage++) begin
        control_stage[stage] <= '0;
      end
    end else begin
      valid_stage[1]   <= col_valid;
      control_stage[1] <= column_in;
      for (int stage = 2; stage <= 6; stage++) begin
        valid_stage[stage]   <= valid_stage[stage-1];
        control_stage[stage] <= control_stage[stage-1];
      end
    end
  end

  // weight stage fields
  always_ff @(posedge radius_clk) begin
    if (col_first) begin
      step_k <= seed_k;
    end
    row_mask_1    <= col_row_mask;
    chroma_kind_1 <= col_chroma_kind;
    word_parity_1 <= col_word_parity;
    shift_1       <= col_shift;
    write_bank_1  <= col_write_bank;
  end

  // Chroma component s of word w belongs to kind (w + s) mod 2, so lanes
  // of the other kind get weight zero. Luma takes every component.
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int component = 0; component < 3; component++) begin
        weight_enable[3*row+component] = row_mask_1[row]
          && (!control_stage[1].kind
              || ((word_parity_1 ^ component[0]) == chroma_kind_1));
      end
    end
  end

  // compaction and unpack
  always_ff @(posedge pipeline_clk) begin
    write_bank_2 <= write_bank_1;
  end

  // Lane row r reads bank r below the write bank and bank r + 1 from it on.
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int component = 0; component < 3; component++) begin
        if (row < int'(write_bank_2)) begin
          lane_sample[3*row+component] = bank_data[row][10*component +: 10];
        end else begin
          lane_sample[3*row+component] = bank_data[row+1][10*component +: 10];
        end
      end
    end
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    ewa_tap_lane u_lane (
      .radius_clk    (radius_clk),
      .pipeline_clk  (pipeline_clk),
      .column_first  (col_first),
      .seed_q        (seed_q[lane]),
      .seed_d        (seed_d[lane]),
      .step_k        (step_k),
      .weight_enable (weight_enable[lane]),
      .radius_shift  (shift_1),
      .sample        (lane_sample[lane]),
      .weight        (lane_weight[lane]),
      .product       (lane_product[lane])
    );
  end

  // Weight tree, one cycle. Rows above ROWS are padded with zeros so that
  // the tree stays balanced for every row count.
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      if (row < ROWS) begin
        row_weight[row] = 10'(lane_weight[3*row]) + 10'(lane_weight[3*row+1])
                        + 10'(lane_weight[3*row+2]);
      end else begin
        row_weight[row] = '0;
      end
    end
    column_weight = ((13'(row_weight[0]) + 13'(row_weight[1]))
                   + (13'(row_weight[2]) + 13'(row_weight[3])))
                  + ((13'(row_weight[4]) + 13'(row_weight[5]))
                   + (13'(row_weight[6]) + 13'(row_weight[7])));
  end

  // product tree, first cycle, pairs of lane rows
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_product[row] = 20'(lane_product[3*row]) + 20'(lane_product[3*row+1])
                       + 20'(lane_product[3*row+2]);
    end
    for (int pair = 0; pair < PARTIALS; pair++) begin
      if (2 * pair + 1 < ROWS) begin
        partial_product[pair] = 21'(row_product[2*pair]) + 21'(row_product[2*pair+1]);
      end else begin
        partial_product[pair] = 21'(row_product[2*pair]);
      end
    end
  end

  // product tree, second cycle, sum of the pairs
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      if (pair < PARTIALS) begin
        partial_padded[pair] = partial_5[pair];
      end else begin
        partial_padded[pair] = '0;
      end
    end
    column_product = (23'(partial_padded[0]) + 23'(partial_padded[1]))
                   + (23'(partial_padded[2]) + 23'(partial_padded[3]));
  end

  // Tree and accumulator registers carry no reset, because only columns
  // under the valid bits reach the sums.
  always_ff @(posedge pipeline_clk) begin
    weight_4  <= column_weight;
    weight_5  <= weight_4;
    weight_6  <= weight_5;
    partial_5 <= partial_product;
    product_6 <= column_product;
  end

  // Column accumulators. The first column of a kind starts the sums.
  always_ff @(posedge pipeline_clk) begin
    if (valid_stage[6]) begin
      if (control_stage[6].first) begin
        weight_sum  <= 15'(weight_6);
        product_sum <= 25'(product_6);
      end else begin
        weight_sum  <= weight_sum + 15'(weight_6);
        product_sum <= product_sum + 25'(product_6);
      end
    end
  end

  // kind result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid      <= 1'b0;
      sum_kind       <= 1'b0;
      sum_box_empty  <= 1'b0;
      sum_pixel_last <= 1'b0;
      sum_flags      <= '0;
    end else begin
      sum_valid <= valid_stage[6] && control_stage[6].last;
      if (valid_stage[6] && control_stage[6].last) begin
        sum_kind       <= control_stage[6].kind;
        sum_box_empty  <= control_stage[6].box_empty;
        sum_pixel_last <= control_stage[6].pixel_last;
        sum_flags      <= control_stage[6].flags;
      end
    end
  end

endmodule
