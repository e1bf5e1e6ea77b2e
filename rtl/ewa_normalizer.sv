// Division of the weighted sum by the weight sum, for luma and then chroma
//
// The first stage shifts the weight sum W left until its top bit is set and
// shifts the product sum P by the same amount, then reads the reciprocal
// value and slope at the top six fraction bits. The second stage
// interpolates the reciprocal R of the normalized W, and the third
// multiplies, rounds and clamps. The luma result is held until the chroma
// result of the same footprint completes the pixel.
module ewa_normalizer
  import ewa_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // sums of one kind
  input  logic        sum_valid,
  input  logic        sum_kind,
  input  logic        sum_box_empty,
  input  logic        sum_pixel_last,
  input  logic [1:0]  sum_flags,
  input  logic [14:0] weight_sum,
  input  logic [24:0] product_sum,

  // assembled pixel
  output logic        pixel_valid,
  output logic [19:0] pixel_data,
  output logic [1:0]  pixel_flags,

  output logic        zero_weight_event
);

  localparam logic [9:0]  BLACK_LUMA   = 10'd64;
  localparam logic [9:0]  BLACK_CHROMA = 10'd512;
  localparam logic [41:0] ROUNDING     = 42'(1) << 29;

  // slope of the reciprocal table between entries j and j + 1
  function automatic logic [64*10-1:0] recip_slope_table();
    logic [64*10-1:0] table_value;
    for (int entry = 0; entry < 64; entry++) begin
      table_value[10*entry +: 10] = 10'(recip_value(7'(entry)) - recip_value(7'(entry + 1)));
    end
    return table_value;
  endfunction

  localparam logic [64*10-1:0] RECIP_SLOPE_BITS = recip_slope_table();

  logic gated_clk;
  logic valid_1;
  logic valid_2;

  // stage 1 signals
  logic        shift_8;
  logic        shift_4;
  logic        shift_2;
  logic        shift_1;
  logic [14:0] weight_8;
  logic [14:0] weight_4;
  logic [14:0] weight_2;
  logic [14:0] weight_normal;
  logic [24:0] product_8;
  logic [24:0] product_4;
  logic [24:0] product_2;
  logic [24:0] product_normal;
  logic [5:0]  table_index;

  logic [16:0] value_1;
  logic [9:0]  slope_1;
  logic [7:0]  fraction_1;
  logic [24:0] product_1;
  logic        kind_1;
  logic        zero_1;
  logic        pixel_last_1;
  logic [1:0]  flags_1;

  // stage 2 signals
  // verilator lint_off UNUSEDSIGNAL
  logic [17:0] correction;
  // verilator lint_on UNUSEDSIGNAL
  logic [16:0] reciprocal_2;
  logic [24:0] product_2_held;
  logic        kind_2;
  logic        zero_2;
  logic        pixel_last_2;
  logic [1:0]  flags_2;

  // stage 3 signals
  // verilator lint_off UNUSEDSIGNAL
  logic [41:0] quotient_full;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]  quotient;
  logic [9:0]  result;
  logic [9:0]  luma_value;
  logic [9:0]  chroma_value;

  ewa_clock_gate u_gate (
    .clk         (clk),
    .enable      (sum_valid || valid_1 || valid_2),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1           <= 1'b0;
      valid_2           <= 1'b0;
      pixel_valid       <= 1'b0;
      zero_weight_event <= 1'b0;
    end else begin
      valid_1           <= sum_valid;
      valid_2           <= valid_1;
      pixel_valid       <= valid_2 && pixel_last_2;
      zero_weight_event <= sum_valid && !sum_box_empty && (weight_sum == '0);
    end
  end

  // Leading zeros in four steps. A zero W ends with a zero normal form.
  // P is shifted along, which turns (P * R + 2^(29-lz)) >> (30-lz) into
  // (P * 2^lz * R + 2^29) >> 30 with no shift after the multiply. P * 2^lz
  // stays below 2^25 because P is at most 1023 W.
  assign shift_8   = (weight_sum[14:7] == '0);
  assign weight_8  = shift_8 ? {weight_sum[6:0], 8'b0} : weight_sum;
  assign product_8 = shift_8 ? {product_sum[16:0], 8'b0} : product_sum;

  assign shift_4   = (weight_8[14:11] == '0);
  assign weight_4  = shift_4 ? {weight_8[10:0], 4'b0} : weight_8;
  assign product_4 = shift_4 ? {product_8[20:0], 4'b0} : product_8;

  assign shift_2   = (weight_4[14:13] == '0);
  assign weight_2  = shift_2 ? {weight_4[12:0], 2'b0} : weight_4;
  assign product_2 = shift_2 ? {product_4[22:0], 2'b0} : product_4;

  assign shift_1        = !weight_2[14];
  assign weight_normal  = shift_1 ? {weight_2[13:0], 1'b0} : weight_2;
  assign product_normal = shift_1 ? {product_2[23:0], 1'b0} : product_2;

  assign table_index = weight_normal[13:8];

  // stage 1, normal form and table lookup
  always_ff @(posedge gated_clk) begin
    value_1      <= recip_value({1'b0, table_index});
    slope_1      <= RECIP_SLOPE_BITS[10*table_index +: 10];
    fraction_1   <= weight_normal[7:0];
    product_1    <= product_normal;
    kind_1       <= sum_kind;
    zero_1       <= !weight_normal[14];
    pixel_last_1 <= sum_pixel_last;
    flags_1      <= sum_flags;
  end

  // stage 2, interpolated reciprocal
  assign correction = slope_1 * fraction_1;

  always_ff @(posedge gated_clk) begin
    reciprocal_2   <= value_1 - 17'(correction[17:8]);
    product_2_held <= product_1;
    kind_2         <= kind_1;
    zero_2         <= zero_1;
    pixel_last_2   <= pixel_last_1;
    flags_2        <= flags_1;
  end

  // stage 3, multiply, round and clamp
  assign quotient_full = 42'(product_2_held) * 42'(reciprocal_2) + ROUNDING;
  assign quotient      = (quotient_full[41:40] != '0) ? 10'd1023 : quotient_full[39:30];

  always_comb begin
    if (!zero_2) begin
      result = quotient;
    end else if (kind_2) begin
      result = BLACK_CHROMA;
    end else begin
      result = BLACK_LUMA;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_2 && !kind_2) begin
      luma_value <= result;
    end
    if (valid_2 && kind_2) begin
      chroma_value <= result;
    end
    if (valid_2 && pixel_last_2) begin
      pixel_flags <= flags_2;
    end
  end

  assign pixel_data = {chroma_value, luma_value};

endmodule
