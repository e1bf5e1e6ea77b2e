// Output FIFO of the pixel link and the credit for admission
//
// A footprint reserves its FIFO entry when it is accepted and frees it when
// its pixel leaves on the link, so the reservation count is the FIFO
// occupancy plus the footprints still in flight. Admission may take one
// more footprint while that count is below the depth, so the FIFO never
// overflows and the pipeline never stalls.
module ewa_pixel_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pixel from the normalizer
  input  logic        pixel_valid,
  input  logic [19:0] pixel_data,
  input  logic [1:0]  pixel_flags,

  // admission
  input  logic        fp_accept,
  output logic        pixel_credit,

  // pixel link
  output logic        px_valid,
  input  logic        px_ready,
  output logic [19:0] px_data,
  output logic [1:0]  px_flags
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [COUNT_BITS-1:0]   count_t;

  logic [DEPTH-1:0][21:0] entry;
  pointer_t               write_pointer;
  pointer_t               read_pointer;
  count_t                 occupancy;
  count_t                 occupancy_next;
  count_t                 reserved;
  logic                   pop;
  logic [21:0]            head;
  logic                   entry_clk;

  assign pop            = px_valid && px_ready;
  assign occupancy_next = occupancy + count_t'(pixel_valid) - count_t'(pop);

  // Entries carry no reset, because an entry is read only after a write.
  ewa_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (pixel_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (pixel_valid) begin
      entry[write_pointer] <= {pixel_flags, pixel_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      reserved      <= '0;
      px_valid      <= 1'b0;
    end else begin
      if (pixel_valid) begin
        write_pointer <= write_pointer + pointer_t'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + pointer_t'(1);
      end
      occupancy <= occupancy_next;
      reserved  <= reserved + count_t'(fp_accept) - count_t'(pop);
      px_valid  <= (occupancy_next != '0);
    end
  end

  assign pixel_credit = (reserved < count_t'(DEPTH));

  // The link shows zeros while it has no pixel. The valid bit is a
  // register of its own, so the port sees no counter decode.
  assign head     = px_valid ? entry[read_pointer] : '0;
  assign px_data  = head[19:0];
  assign px_flags = head[21:20];

endmodule
