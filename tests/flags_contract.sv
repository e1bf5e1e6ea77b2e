// Checker of the contract that the normalizer's sum inputs follow, bound
// into ewa_normalizer
//
//   C0  sum_flags is zero from reset until the first valid sum;
//   C1  sum_flags changes only in a cycle in which sum_valid is high;
//   C2  a valid sum with sum_pixel_last is the next valid sum after one
//       without it, and carries the same sum_flags.
//
// The pixel path is proved free of a difference from the mutant at
// normalizer line 185 under this contract (formal/formal.mk). In the
// testbench runs of check-flags-contract, each cycle that breaks it prints
// a line "FLAGS CONTRACT VIOLATION", and the end of the run prints the
// count of checked chroma sums and of violations. The open prover reads
// the same checker, and its output violation, from the whole block.
module ewa_flags_contract_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sum_valid,
  input  logic       sum_pixel_last,
  input  logic [1:0] sum_flags,
  (* keep *) output logic violation
);

  logic       in_reset_seen = 1'b0;
  logic       sum_seen;
  logic       luma_seen;
  logic [1:0] flags_before;
  logic       broken_c0;
  logic       broken_c1;
  logic       broken_c2;

  assign broken_c0 = !sum_seen && !sum_valid && sum_flags != 2'b00;
  assign broken_c1 = !sum_valid && sum_flags != flags_before;
  assign broken_c2 = sum_valid && sum_pixel_last && (!luma_seen || sum_flags != flags_before);
  assign violation = in_reset_seen && rst_n && (broken_c0 || broken_c1 || broken_c2);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset_seen <= 1'b1;
      sum_seen      <= 1'b0;
      luma_seen     <= 1'b0;
      flags_before  <= '0;
    end else begin
      // held by an assignment of its own: the synthesis front end reads a
      // register that only its reset branch assigns as a constant
      in_reset_seen <= in_reset_seen;
      if (in_reset_seen) begin
        if (sum_valid) begin
          sum_seen  <= 1'b1;
          luma_seen <= !sum_pixel_last;
        end
        flags_before <= sum_flags;
      end
    end
  end

`ifndef FORMAL
  int chroma_sums = 0;
  int violations  = 0;

  always @(posedge clk) begin
    if (rst_n && in_reset_seen) begin
      if (sum_valid && sum_pixel_last) begin
        chroma_sums <= chroma_sums + 1;
      end
      if (violation) begin
        violations <= violations + 1;
      end
      if (broken_c0) begin
        $display("FLAGS CONTRACT VIOLATION C0 at %0t: flags %b before the first sum", $time, sum_flags);
      end
      if (broken_c1) begin
        $display("FLAGS CONTRACT VIOLATION C1 at %0t: flags %b to %b without a sum", $time, flags_before,
                 sum_flags);
      end
      if (broken_c2) begin
        $display("FLAGS CONTRACT VIOLATION C2 at %0t: chroma sum with flags %b after %0s with flags %b",
                 $time, sum_flags, luma_seen ? "a luma sum" : "no luma sum", flags_before);
      end
    end
  end

  final begin
    $display("FLAGS CONTRACT: %0d chroma sums checked, %0d violations%0s", chroma_sums, violations,
             in_reset_seen ? "" : ", no reset seen");
  end
`endif

endmodule

bind ewa_normalizer ewa_flags_contract_check u_flags_contract (
  .clk            (clk),
  .rst_n          (rst_n),
  .sum_valid      (sum_valid),
  .sum_pixel_last (sum_pixel_last),
  .sum_flags      (sum_flags),
  .violation      ()
);
