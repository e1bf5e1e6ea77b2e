// Miter of two pixel paths under the sum contract: the design's own and a
// copy whose normalizer carries a change, made by the proof's make rules
//
// Both copies take the same inputs and power up in the same state (the
// proof ties the start value of each register of one copy to its twin in
// the other). The reset is held low in the first cycle, so the run starts
// from reset; after that the reset input is free, as in the design, and so
// is the scan enable, which opens the clock gates in the RTL. The
// output differ is high in any cycle in which an output of the two copies
// differs. The proof shows that it never rises.
module pixel_path_miter (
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
  output logic        differ
);

  logic        started = 1'b0;
  logic        reset_n;
  logic [24:0] out_design;
  logic [24:0] out_changed;

  assign reset_n  = rst_n && started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  ewa_pixel_path_in_contract u_design (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_kind           (in_kind),
    .in_box_empty      (in_box_empty),
    .in_pixel_last     (in_pixel_last),
    .in_flags          (in_flags),
    .in_weight_sum     (in_weight_sum),
    .in_product_sum    (in_product_sum),
    .fp_accept         (fp_accept),
    .px_ready          (px_ready),
    .pixel_credit      (out_design[0]),
    .px_valid          (out_design[1]),
    .px_data           (out_design[21:2]),
    .px_flags          (out_design[23:22]),
    .zero_weight_event (out_design[24])
  );

  ewa_pixel_path_in_contract_changed u_changed (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_kind           (in_kind),
    .in_box_empty      (in_box_empty),
    .in_pixel_last     (in_pixel_last),
    .in_flags          (in_flags),
    .in_weight_sum     (in_weight_sum),
    .in_product_sum    (in_product_sum),
    .fp_accept         (fp_accept),
    .px_ready          (px_ready),
    .pixel_credit      (out_changed[0]),
    .px_valid          (out_changed[1]),
    .px_data           (out_changed[21:2]),
    .px_flags          (out_changed[23:22]),
    .zero_weight_event (out_changed[24])
  );

  assign differ = out_design != out_changed;

endmodule
