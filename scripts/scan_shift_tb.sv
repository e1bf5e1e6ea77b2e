// Shift through every scan chain of a placed netlist, then one capture, in four states
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int PATTERN_BITS = 96;
  localparam realtime SHIFT_PERIOD = 40.0;

  logic             clk = 0;
  logic             pclk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic             scan_en = 1;
  logic [CHAINS-1:0] scan_out;

  logic        fp_ready;
  logic        ln_ready;
  logic        px_valid;
  logic [19:0] px_data;
  logic [1:0]  px_flags;
  logic [59:0] bypass_out;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // In test mode the reset ports reach the flops directly, so both stay inactive
  malanga_ewa dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .fp_valid    (1'b0),
    .fp_ready    (fp_ready),
    .fp_u        (18'd0),
    .fp_v        (18'd0),
    .fp_a        (16'd0),
    .fp_b        (16'd0),
    .fp_c        (16'd0),
    .fp_cr       (1'b0),
    .fp_flags    (2'd0),
    .ln_valid    (1'b0),
    .ln_ready    (ln_ready),
    .ln_data     (32'd0),
    .ln_sof      (1'b0),
    .ln_eol      (1'b0),
    .px_valid    (px_valid),
    .px_ready    (1'b0),
    .px_data     (px_data),
    .px_flags    (px_flags),
    .bypass_in   (60'd0),
    .bypass_out  (bypass_out),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (8'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks at the shift rate, apart by a quarter period
  always #(SHIFT_PERIOD / 2) clk = !clk;
  initial begin
    #(SHIFT_PERIOD / 4);
    forever #(SHIFT_PERIOD / 2) pclk = !pclk;
  end

  // Chain lengths and clocks from the flow's list: chain, clock, position, register
  int lengths [CHAINS];
  bit on_pclk [CHAINS];
  bit gated_kept [CHAINS][int];
  bit loaded = 0;

  initial begin
    string path;
    string domain;
    string register;
    int file;
    int chain;
    int position;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    while ($fscanf(file, "%d %s %d %s\n", chain, domain, position, register) == 4) begin
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "%s lists chain %0d", path, chain);
      end
      lengths[chain] = position + 1 > lengths[chain] ? position + 1 : lengths[chain];
      on_pclk[chain] = domain == "pclk";
      if (domain == "clk" && register.substr(0, 19) == "u_setup.product_a_du") begin
        gated_kept[chain][position] = 1;
      end
    end
    $fclose(file);
    foreach (lengths[index]) begin
      if (lengths[index] == 0) begin
        $fatal(1, "%s lists no register on chain %0d", path, index);
      end
    end
    loaded = 1;
  end

  int errors = 0;
  int finished = 0;

  // Each chain takes a pseudo-random pattern on the falling edge. After
  // rising edge n the last register holds the bit that went in before
  // rising edge n - length + 1, and scan_out shows it until the next edge.
  for (genvar index = 0; index < CHAINS; index++) begin : gen_chain
    wire chain_clock = on_pclk[index] ? pclk : clk;

    initial begin
      bit pattern [$];
      bit [31:0] state;
      int length;
      int mismatches;

      wait (loaded);
      length = lengths[index];
      state = 32'h1ACE_B00C ^ index;
      repeat (length + PATTERN_BITS) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern.push_back(state[0]);
      end

      mismatches = 0;
      @(negedge chain_clock);
      for (int edges = 0; edges < pattern.size(); edges++) begin
        scan_in[index] = pattern[edges];
        @(negedge chain_clock);
        if (edges >= length - 1 && scan_out[index] !== pattern[edges - length + 1]) begin
          if (mismatches < 4) begin
            $error("chain %0d after %0d shifts: scan_out %b, expected %b", index, edges + 1,
                   scan_out[index], pattern[edges - length + 1]);
          end
          mismatches++;
        end
      end
      $display("chain %0d: %0d registers on %s, %0d bits compared, %0d wrong", index, length,
               on_pclk[index] ? "pclk" : "clk", PATTERN_BITS + 1, mismatches);
      errors += mismatches;
      finished++;
    end
  end

  // Capture with a closed clock gate
  // The clk chains are loaded with zeros, but setup's product_a_du with
  // ones. Setup is then idle and no footprint is offered, so its gate stays
  // closed in the capture cycle and those registers must keep their ones.
  // An open gate would load the product of the zero operands.
  task automatic capture_test();
    int longest = 0;
    int checked = 0;
    int kept = 0;

    foreach (lengths[index]) begin
      if (!on_pclk[index] && lengths[index] > longest) begin
        longest = lengths[index];
      end
    end

    @(negedge clk);
    for (int edges = 0; edges < longest; edges++) begin
      foreach (lengths[index]) begin
        if (!on_pclk[index]) begin
          scan_in[index] = gated_kept[index].exists(longest - 1 - edges);
        end
      end
      @(negedge clk);
    end

    scan_en = 0;
    @(negedge clk);
    scan_en = 1;

    for (int edges = 0; edges < longest; edges++) begin
      foreach (lengths[index]) begin
        if (!on_pclk[index] && edges < lengths[index]
            && gated_kept[index].exists(lengths[index] - 1 - edges)) begin
          checked++;
          if (scan_out[index] === 1'b1) begin
            kept++;
          end else if (checked - kept <= 4) begin
            $error("chain %0d position %0d: gated register captured %b, expected to keep 1", index,
                   lengths[index] - 1 - edges, scan_out[index]);
          end
        end
      end
      @(negedge clk);
    end

    $display("capture: %0d gated registers checked, %0d kept their value", checked, kept);
    if (checked == 0) begin
      $display("capture: no gated register found in the chains");
      errors++;
    end
    errors += checked - kept;
  endtask

  initial begin
    wait (finished == CHAINS);
    capture_test();
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d wrong bits", errors);
    end
    $finish;
  end

endmodule
