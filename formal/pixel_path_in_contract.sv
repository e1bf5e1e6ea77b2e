// The pixel path, normalizer and pixel FIFO, under the contract that the
// normalizer's sum inputs follow
//
// The tap array sends the sums of a footprint in the walker's order: the
// luma sum, then the chroma sum, which carries sum_pixel_last. Its sum
// registers leave reset at zero and load only with a valid sum. The
// normalizer's inputs therefore keep this contract:
//
//   C0  sum_flags is zero from reset until the first valid sum;
//   C1  sum_flags changes only in a cycle in which sum_valid is high;
//   C2  a valid sum with sum_pixel_last is the next valid sum after one
//       without it, and carries the same sum_flags.
//
// This wrapper turns free inputs into exactly the input sequences that keep
// C0 to C2: every sequence that it makes keeps them, and every sequence
// that keeps them is made from some free inputs (the in_ signals equal to
// the sums, with in_pixel_last taken where in_valid is high). All other
// sum fields, and sum_pixel_last outside a valid sum, stay free. An
// equivalence check of two normalizers, each inside this wrapper, is
// therefore a proof for any inputs that keep the contract.
//
// With BREAK_CONTRACT defined, a chroma sum takes in_flags in place of the
// luma sum's flags, so that C2 no longer holds: the failing case of the
// proof.
module ewa_pixel_path_in_contract (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_kind,
  input  logic        in_box_empty,
  input  logic        in_pixel_last,
  input  logic [1:0]  in_flags,
  input  logic [14:0] in_weight_sum,
  input  logic [24:0] in_product_sum,

  input  logic        fp_accept,
  input  logic        px_ready,

  output logic        pixel_credit,
  output logic        px_valid,
  output logic [19:0] px_data,
  output logic [1:0]  px_flags,
  output logic        zero_weight_event
);

  logic        luma_seen;
  logic [1:0]  flags_held;
  logic        chroma_sum;
  logic [1:0]  sum_flags;
  logic        sum_pixel_last;
  logic        pixel_valid;
  logic [19:0] pixel_data;
  logic [1:0]  pixel_flags;

  // a pixel-completing sum only as the next sum after a luma sum
  assign chroma_sum     = in_valid && in_pixel_last && luma_seen;
  assign sum_pixel_last = in_valid ? chroma_sum : in_pixel_last;

`ifdef BREAK_CONTRACT
  assign sum_flags = in_valid ? in_flags : flags_held;
`else
  assign sum_flags = (in_valid && !chroma_sum) ? in_flags : flags_held;
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_seen  <= 1'b0;
      flags_held <= '0;
    end else begin
      flags_held <= sum_flags;
      if (in_valid) begin
        luma_seen <= !chroma_sum;
      end
    end
  end

  ewa_normalizer u_normalizer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .sum_valid         (in_valid),
    .sum_kind          (in_kind),
    .sum_box_empty     (in_box_empty),
    .sum_pixel_last    (sum_pixel_last),
    .sum_flags         (sum_flags),
    .weight_sum        (in_weight_sum),
    .product_sum       (in_product_sum),
    .pixel_valid       (pixel_valid),
    .pixel_data        (pixel_data),
    .pixel_flags       (pixel_flags),
    .zero_weight_event (zero_weight_event)
  );

  ewa_pixel_fifo u_pixel_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pixel_valid  (pixel_valid),
    .pixel_data   (pixel_data),
    .pixel_flags  (pixel_flags),
    .fp_accept    (fp_accept),
    .pixel_credit (pixel_credit),
    .px_valid     (px_valid),
    .px_ready     (px_ready),
    .px_data      (px_data),
    .px_flags     (px_flags)
  );

endmodule
