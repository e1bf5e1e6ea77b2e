// Footprint pre-check and admission
//
// While a footprint is held on the link, four register stages scale its
// coefficients, find the row and column extents and mark which candidate
// rows and sample positions lie inside the ellipse. A fifth step, repeated
// every cycle from the last stage, forms the luma and chroma boxes, checks the
// needed rows against the window and raises fp_ready. Setup registers the
// boxes and coefficients straight from that step at the acceptance. The Cb/Cr
// pairing state lives here, so a paired Cr takes the chroma box stored at its
// Cb.
module ewa_precheck
  import ewa_pkg::*;
  import ewa_tables_pkg::*;
#(
  parameter int ROWS = 7
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // footprint link
  input  logic                     fp_valid,
  output logic                     fp_ready,
  input  logic [17:0]              fp_u,
  input  logic [17:0]              fp_v,
  input  logic [15:0]              fp_a,
  input  logic [15:0]              fp_b,
  input  logic [15:0]              fp_c,
  input  logic                     fp_cr,
  input  logic [1:0]               fp_flags,

  // admission conditions
  input  settings_t                settings,
  input  logic                     config_load,
  input  logic                     config_loaded,
  input  logic                     pixel_credit,
  input  logic                     setup_free,

  // window state
  input  logic signed [12:0]       window_newest,
  input  logic                     field_open,
  input  logic                     field_ended,
  input  logic                     field_ready,
  output logic                     head_start_of_field,
  output logic                     need_newer,

  // accepted footprint, valid with fp_accept
  output logic                     fp_accept,
  output logic [1:0]               accept_flags,
  output logic                     luma_nonempty,
  output logic [7:0]               luma_word_first,
  output logic [7:0]               luma_word_last,
  output logic [7:0]               luma_du0,
  output logic [ROWS-1:0]          luma_rows,
  output logic signed [13:0]       luma_room,
  output logic [3:0]               luma_v_fraction,
  output logic [13:0]              luma_a,
  output logic signed [14:0]       luma_b,
  output logic [13:0]              luma_c,
  output logic                     chroma_nonempty,
  output logic [7:0]               chroma_word_first,
  output logic [7:0]               chroma_word_last,
  output logic [7:0]               chroma_du0,
  output logic [ROWS-1:0]          chroma_rows,
  output logic signed [13:0]       chroma_room,
  output logic [3:0]               chroma_v_fraction,
  output logic [13:0]              chroma_a,
  output logic signed [14:0]       chroma_b,
  output logic [13:0]              chroma_c,
  output logic [2:0]               chroma_shift,
  output logic                     chroma_kind,
  output logic                     chroma_order_event
);

  localparam int HALF = (ROWS - 1) / 2;
  localparam int COLUMNS = 10;

  // candidate row offset of slot c, c - HALF
  function automatic int row_offset(input int slot);
    return slot - HALF;
  endfunction

  // A load changes the settings at the next edge, so everything in flight
  // is dropped, as after an acceptance.
  logic accept;
  logic flush;

  assign accept = fp_valid && fp_ready;
  assign fp_accept = accept;
  assign flush = accept || config_load;

  // ------------------------------------------------------------------
  // stage 1: half products with the sharpness, straight from the link
  // ------------------------------------------------------------------
  // Each product with the 8-bit sharpness is split into two products with
  // its 4-bit halves, which keeps the link inputs to a short path. Stage 2
  // adds the halves.
  logic                     valid_1;
  logic [19:0]              low_a_1;
  logic [19:0]              high_a_1;
  logic signed [19:0]       low_b_1;
  logic signed [19:0]       high_b_1;
  logic [19:0]              low_c_1;
  logic [19:0]              high_c_1;
  logic signed [17:2]       u_1;
  logic signed [17:2]       v_1;
  logic                     cr_1;
  logic [1:0]               flags_1;
  logic                     load_1;
  logic                     clk_1;

  // A stage loads only in the cycles after which its valid bit is set, and
  // its clock gate opens on the same condition. Nothing reads the data of a
  // stage whose valid bit is low, so the skipped loads change no output.
  assign load_1 = fp_valid && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= load_1;
    end
  end

  ewa_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (load_1),
    .test_enable (scan_en),
    .gated_clk   (clk_1)
  );

  always_ff @(posedge clk_1) begin
    if (load_1) begin
      low_a_1  <= fp_a * settings.sharpness[3:0];
      high_a_1 <= fp_a * settings.sharpness[7:4];
      low_b_1  <= signed'(fp_b) * signed'({1'b0, settings.sharpness[3:0]});
      high_b_1 <= signed'(fp_b) * signed'({1'b0, settings.sharpness[7:4]});
      low_c_1  <= fp_c * settings.sharpness[3:0];
      high_c_1 <= fp_c * settings.sharpness[7:4];
      u_1      <= fp_u[17:2];
      v_1      <= fp_v[17:2];
      cr_1     <= fp_cr;
      flags_1  <= fp_flags;
    end
  end

  assign head_start_of_field = valid_1 && flags_1[0];

  // ------------------------------------------------------------------
  // stage 2: saturation, products of Dq, chroma shift, fu / 3, lines
  // ------------------------------------------------------------------
  logic [23:0]              product_a;
  logic signed [23:0]       product_b;
  logic [23:0]              product_c;
  logic [13:0]              scaled_a;
  logic signed [14:0]       scaled_b;
  logic [13:0]              scaled_c;
  logic [14:0]              magnitude_b;
  logic [15:0]              chroma_bound;
  logic [2:0]               shift_next;
  logic signed [11:0]       fu_next;
  logic signed [11:0]       fv_next;
  logic [3:0]               box_rows;
  logic [ROWS-1:0]          candidate_next;
  logic signed [12:0]       row_line [ROWS];

  assign product_a = 24'(low_a_1) + {high_a_1, 4'b0000};
  assign product_b = 24'(low_b_1) + {high_b_1, 4'b0000};
  assign product_c = 24'(low_c_1) + {high_c_1, 4'b0000};

  always_comb begin
    if (product_a[23:22] != 2'b00) begin
      scaled_a = 14'h3FFF;
    end else begin
      scaled_a = product_a[21:8];
    end

    if (product_c[23:22] != 2'b00) begin
      scaled_c = 14'h3FFF;
    end else begin
      scaled_c = product_c[21:8];
    end

    if (product_b[23:22] == 2'b01) begin
      scaled_b = 15'sd16383;
    end else if (product_b[23:22] == 2'b10) begin
      scaled_b = -15'sd16384;
    end else begin
      scaled_b = product_b[22:8];
    end
  end

  // chroma shift n: smallest n with M < 2^(11 + n)
  always_comb begin
    magnitude_b = scaled_b[14] ? 15'(-scaled_b) : 15'(scaled_b);
    chroma_bound = 16'(scaled_a) + 16'(magnitude_b >> 1) + 16'(scaled_c >> 2);
    if (chroma_bound < 16'd2048) begin
      shift_next = 3'd0;
    end else if (chroma_bound < 16'd4096) begin
      shift_next = 3'd1;
    end else if (chroma_bound < 16'd8192) begin
      shift_next = 3'd2;
    end else if (chroma_bound < 16'd16384) begin
      shift_next = 3'd3;
    end else begin
      shift_next = 3'd4;
    end
  end

  // floor of u and v in samples and lines
  assign fu_next = u_1[17:6];
  assign fv_next = v_1[17:6];

  // fu = 3 q + r. The quotient is one product with a constant,
  // floor((2731 fu + 683) / 2^13) over the whole range of fu, and the
  // remainder is summed from bit pairs, as 4^k = 1 mod 3, in parallel.
  logic signed [24:0]       third_product;
  logic [1:0]               pair_residue [6];
  logic [1:0]               remainder_next;

  function automatic logic [1:0] add_mod3(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;
    sum = 3'(left) + 3'(right);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : 2'(sum);
  endfunction

  assign third_product = 25'(fu_next) * 25'sd2731 + 25'sd683;

  always_comb begin
    for (int pair = 0; pair < 5; pair++) begin
      pair_residue[pair] = (fu_next[2*pair +: 2] == 2'd3) ? 2'd0 : fu_next[2*pair +: 2];
    end
    // bit 11 weighs -2^11, which is 1 mod 3 like bit 10
    pair_residue[5] = (fu_next[11] && fu_next[10]) ? 2'd2 : 2'(fu_next[11] || fu_next[10]);
    remainder_next = add_mod3(add_mod3(add_mod3(pair_residue[0], pair_residue[1]), pair_residue[2]),
                              add_mod3(add_mod3(pair_residue[3], pair_residue[4]), pair_residue[5]));
  end

  // row candidates: BOX.ROWS around fv, inside LINES
  assign box_rows = (4'(settings.box_rows_m1) + 4'd1 > 4'(ROWS)) ? 4'(ROWS) : 4'(settings.box_rows_m1) + 4'd1;

  always_comb begin
    for (int slot = 0; slot < ROWS; slot++) begin
      row_line[slot] = 13'(fv_next) + 13'(row_offset(slot));
      candidate_next[slot] = (row_offset(slot) >= -((int'(box_rows) - 1) / 2))
        && (row_offset(slot) <= int'(box_rows) / 2)
        && (row_line[slot] >= signed'({2'b00, settings.line_first}))
        && (row_line[slot] <= signed'({2'b00, settings.line_last}));
    end
  end

  logic                     valid_2;
  logic [13:0]              a_2;
  logic signed [14:0]       b_2;
  logic [13:0]              c_2;
  logic [27:0]              product_ac_2;
  logic [28:0]              product_bb_2;
  logic [2:0]               shift_2;
  logic [3:0]               u_fraction_2;
  logic [3:0]               v_fraction_2;
  logic signed [12:0]       row_base_2;
  logic [ROWS-1:0]          candidate_2;
  logic signed [11:0]       third_2;
  logic [1:0]               remainder_2;
  logic                     cr_2;
  logic [1:0]               flags_2;
  logic                     load_2;
  logic                     clk_2;

  assign load_2 = valid_1 && fp_valid && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= load_2;
    end
  end

  ewa_clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (load_2),
    .test_enable (scan_en),
    .gated_clk   (clk_2)
  );

  // B'^2 is at most 2^28, so its 29 bits are unsigned
  always_ff @(posedge clk_2) begin
    if (load_2) begin
      a_2          <= scaled_a;
      b_2          <= scaled_b;
      c_2          <= scaled_c;
      product_ac_2 <= scaled_a * scaled_c;
      product_bb_2 <= 29'(30'(scaled_b) * 30'(scaled_b));
      shift_2      <= shift_next;
      u_fraction_2 <= u_1[5:2];
      v_fraction_2 <= v_1[5:2];
      row_base_2   <= 13'(fv_next) - 13'(HALF);
      candidate_2  <= candidate_next;
      third_2      <= third_product[24:13];
      remainder_2  <= remainder_next;
      cr_2         <= cr_1;
      flags_2      <= flags_1;
    end
  end

  // ------------------------------------------------------------------
  // stage 3: Dq, extent reciprocal, shifted coefficients, word limits
  // ------------------------------------------------------------------
  logic signed [30:0]       dq;
  logic                     take_all;
  logic [4:0]               leading_zeros;
  logic [28:23]             dq_normal;
  logic [42:0]              a_wide;
  logic [42:0]              c_wide;

  assign dq = signed'({1'b0, product_ac_2, 2'b00}) - signed'({2'b00, product_bb_2});
  assign take_all = dq <= 0;

  always_comb begin
    leading_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 30; bit_index++) begin
      if (dq[bit_index]) begin
        leading_zeros = 5'(29 - bit_index);
      end
    end
  end

  // The extents only matter up to the largest square (6400), so the
  // shifted coefficient keeps 5 integer bits and a flag for larger values.
  assign dq_normal = 6'((dq[29:0] << leading_zeros) >> 23);
  assign a_wide    = 43'(a_2) << leading_zeros;
  assign c_wide    = 43'(c_2) << leading_zeros;

  // word box limits around cw = q (luma) and the word of fu + K (chroma)
  logic signed [11:0]       center_word_next [2];
  logic signed [2:0]        high_next [2];
  logic signed [2:0]        low_next [2];
  logic signed [12:0]       high_room;
  logic signed [12:0]       low_room;
  logic signed [2:0]        words_up;
  logic signed [2:0]        words_down;

  assign words_up   = (settings.box_words_m1 >= 2'd1) ? 3'sd1 : 3'sd0;
  assign words_down = (settings.box_words_m1 >= 2'd2) ? -3'sd1 : 3'sd0;

  always_comb begin
    high_room = '0;
    low_room  = '0;
    for (int kind = 0; kind < 2; kind++) begin
      center_word_next[kind] = third_2 + 12'((kind == 1 && remainder_2 == 2'd2) ? 1 : 0);
      high_room = signed'({5'b0, settings.col_last}) - 13'(center_word_next[kind]);
      low_room  = signed'({5'b0, settings.col_first}) - 13'(center_word_next[kind]);
      if (high_room < 13'(words_up)) begin
        high_next[kind] = (high_room < -13'sd3) ? -3'sd3 : 3'(high_room);
      end else begin
        high_next[kind] = words_up;
      end
      if (low_room > 13'(words_down)) begin
        low_next[kind] = (low_room > 13'sd3) ? 3'sd3 : 3'(low_room);
      end else begin
        low_next[kind] = words_down;
      end
    end
  end

  logic                     valid_3;
  logic [9:0]               recip_3;
  logic [20:0]              a_fixed_3;
  logic [20:0]              c_fixed_3;
  logic                     a_big_3;
  logic                     c_big_3;
  logic [13:0]              a_3;
  logic signed [14:0]       b_3;
  logic [13:0]              c_3;
  logic [2:0]               shift_3;
  logic [3:0]               u_fraction_3;
  logic [3:0]               v_fraction_3;
  logic signed [12:0]       row_base_3;
  logic [ROWS-1:0]          candidate_3;
  logic [1:0]               remainder_3;
  logic [7:0]               third_3;
  logic signed [2:0]        high_3 [2];
  logic signed [2:0]        low_3 [2];
  logic                     cr_3;
  logic [1:0]               flags_3;
  logic                     load_3;
  logic                     clk_3;

  assign load_3 = valid_2 && fp_valid && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= load_3;
    end
  end

  ewa_clock_gate u_gate_3 (
    .clk         (clk),
    .enable      (load_3),
    .test_enable (scan_en),
    .gated_clk   (clk_3)
  );

  always_ff @(posedge clk_3) begin
    if (load_3) begin
      recip_3         <= extent_recip(dq_normal[28:23]);
      a_fixed_3       <= a_wide[20:0];
      c_fixed_3       <= c_wide[20:0];
      a_big_3         <= take_all || (a_wide[42:21] != '0);
      c_big_3         <= take_all || (c_wide[42:21] != '0);
      a_3             <= a_2;
      b_3             <= b_2;
      c_3             <= c_2;
      shift_3         <= shift_2;
      u_fraction_3    <= u_fraction_2;
      v_fraction_3    <= v_fraction_2;
      row_base_3      <= row_base_2;
      candidate_3     <= candidate_2;
      remainder_3     <= remainder_2;
      third_3         <= third_2[7:0];
      high_3          <= high_next;
      low_3           <= low_next;
      cr_3            <= cr_2;
      flags_3         <= flags_2;
    end
  end

  // ------------------------------------------------------------------
  // stage 4: extents h2 and the inside tests
  // ------------------------------------------------------------------
  // The product holds T * recip * 2^(14 - e) with 16 fraction bits, so its
  // integer part is h2 for s = 0 and its bits from 16 - n up give s = n.
  // The squares come from the fractions alone, well before the products.
  logic [12:0]              row_square [ROWS];
  logic [12:0]              column_square [COLUMNS];
  logic [30:0]              a_extent_product;
  logic [30:0]              c_extent_product;
  logic [18:0]              row_extent_luma;
  logic [18:0]              row_extent_chroma;
  logic [18:0]              column_extent_luma;
  logic [18:0]              column_extent_chroma;
  logic [ROWS-1:0]          row_inside_luma;
  logic [ROWS-1:0]          row_inside_chroma;
  logic [COLUMNS-1:0]       column_inside_luma;
  logic [COLUMNS-1:0]       column_inside_chroma;

  assign a_extent_product     = a_fixed_3 * recip_3;
  assign c_extent_product     = c_fixed_3 * recip_3;
  assign row_extent_luma      = 19'(a_extent_product >> 16);
  assign row_extent_chroma    = 19'(a_extent_product >> (5'd16 - 5'(shift_3)));
  assign column_extent_luma   = 19'(c_extent_product >> 16);
  assign column_extent_chroma = 19'(c_extent_product >> (5'd16 - 5'(shift_3)));

  always_comb begin
    for (int slot = 0; slot < ROWS; slot++) begin
      row_square[slot] = 13'((16 * row_offset(slot) - int'(v_fraction_3))
                             * (16 * row_offset(slot) - int'(v_fraction_3)));
      row_inside_luma[slot]   = a_big_3 || (19'(row_square[slot]) <= row_extent_luma);
      row_inside_chroma[slot] = a_big_3 || (19'(row_square[slot]) <= row_extent_chroma);
    end
    for (int column = 0; column < COLUMNS; column++) begin
      column_square[column] = 13'((16 * (column - 4) - int'(u_fraction_3))
                                  * (16 * (column - 4) - int'(u_fraction_3)));
      column_inside_luma[column]   = c_big_3 || (19'(column_square[column]) <= column_extent_luma);
      column_inside_chroma[column] = c_big_3 || (19'(column_square[column]) <= column_extent_chroma);
    end
  end

  logic                     valid_4;
  logic [ROWS-1:0]          luma_rows_4;
  logic [ROWS-1:0]          chroma_rows_4;
  logic [COLUMNS-1:0]       column_luma_4;
  logic [COLUMNS-1:0]       column_chroma_4;
  logic [13:0]              a_4;
  logic signed [14:0]       b_4;
  logic [13:0]              c_4;
  logic [2:0]               shift_4;
  logic [3:0]               u_fraction_4;
  logic [3:0]               v_fraction_4;
  logic signed [12:0]       row_base_4;
  logic [1:0]               remainder_4;
  logic [7:0]               third_4;
  logic signed [2:0]        high_4 [2];
  logic signed [2:0]        low_4 [2];
  logic                     cr_4;
  logic [1:0]               flags_4;
  logic                     load_4;
  logic                     clk_4;

  assign load_4 = valid_3 && fp_valid && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= load_4;
    end
  end

  ewa_clock_gate u_gate_4 (
    .clk         (clk),
    .enable      (load_4),
    .test_enable (scan_en),
    .gated_clk   (clk_4)
  );

  always_ff @(posedge clk_4) begin
    if (load_4) begin
      luma_rows_4     <= candidate_3 & row_inside_luma;
      chroma_rows_4   <= candidate_3 & row_inside_chroma;
      column_luma_4   <= column_inside_luma;
      column_chroma_4 <= column_inside_chroma;
      a_4             <= a_3;
      b_4             <= b_3;
      c_4             <= c_3;
      shift_4         <= shift_3;
      u_fraction_4    <= u_fraction_3;
      v_fraction_4    <= v_fraction_3;
      row_base_4      <= row_base_3;
      remainder_4     <= remainder_3;
      third_4         <= third_3;
      high_4          <= high_3;
      low_4           <= low_3;
      cr_4            <= cr_3;
      flags_4         <= flags_3;
    end
  end

  // ------------------------------------------------------------------
  // step 5: boxes, pairing, window check and fp_ready
  // ------------------------------------------------------------------
  // The word box of kind K is not empty exactly when lo <= hi, the first
  // inside word is at most hi and the last inside word at least lo. The
  // offsets rise with the column, so each test is an OR over the columns.
  typedef struct packed {
    logic              nonempty;
    logic [7:0]        first;
    logic [7:0]        last;
    logic [7:0]        du0;
  } words_t;

  // word of column j (position fu + j - 4) relative to the center word of
  // kind K, floor((r + K + j - 4) / 3) - floor((r + K) / 3)
  function automatic logic signed [2:0] word_offset(input logic [1:0] remainder, input int kind,
                                                    input int column);
    int numerator;
    int word;
    numerator = int'(remainder) + kind + column - 4;
    if (numerator >= 0) begin
      word = numerator / 3;
    end else begin
      word = -((2 - numerator) / 3);
    end
    return 3'(word - (int'(remainder) + kind) / 3);
  endfunction

  function automatic words_t word_box(
    input logic [COLUMNS-1:0] inside_columns,
    input int                 kind
  );
    words_t            result;
    logic              first_ok;
    logic              last_ok;
    logic signed [2:0] offset [COLUMNS];
    logic signed [2:0] first_offset;
    logic signed [2:0] last_offset;
    logic signed [3:0] first_delta;
    logic signed [3:0] last_delta;
    logic [7:0]        center;
    logic signed [7:0] position;
    for (int column = 0; column < COLUMNS; column++) begin
      offset[column] = word_offset(remainder_4, kind, column);
    end
    first_ok = 1'b0;
    last_ok  = 1'b0;
    first_offset = '0;
    last_offset  = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (inside_columns[column] && offset[column] <= high_4[kind]) begin
        first_ok = 1'b1;
      end
      if (inside_columns[column] && offset[column] >= low_4[kind]) begin
        last_ok = 1'b1;
      end
    end
    for (int column = COLUMNS - 1; column >= 0; column--) begin
      if (inside_columns[column]) begin
        first_offset = offset[column];
      end
    end
    for (int column = 0; column < COLUMNS; column++) begin
      if (inside_columns[column]) begin
        last_offset = offset[column];
      end
    end
    first_delta = (first_offset > low_4[kind]) ? 4'(first_offset) : 4'(low_4[kind]);
    last_delta  = (last_offset < high_4[kind]) ? 4'(last_offset) : 4'(high_4[kind]);
    center = third_4 + 8'((kind == 1 && remainder_4 == 2'd2) ? 1 : 0);
    result.nonempty = first_ok && last_ok && (low_4[kind] <= high_4[kind]);
    result.first = center + 8'(first_delta);
    result.last  = center + 8'(last_delta);
    // du0 = 16 (3 first - K - fu) - (u16 mod 16), exact in 8 bits for a box
    position = 8'(3 * (int'(first_delta) + ((kind == 1 && remainder_4 == 2'd2) ? 1 : 0))
                  - kind - int'(remainder_4));
    result.du0 = 8'(position * 8'sd16) - 8'(u_fraction_4);
    return result;
  endfunction

  words_t luma_words;
  words_t chroma_words_cb;
  words_t chroma_words_cr;
  words_t chroma_words_own;

  always_comb begin
    luma_words      = word_box(column_luma_4, 0);
    chroma_words_cb = word_box(column_chroma_4, 0);
    chroma_words_cr = word_box(column_chroma_4, 1);
    if (cr_4) begin
      chroma_words_own = chroma_words_cr;
    end else begin
      chroma_words_own = chroma_words_cb;
    end
  end

  // pairing state and the chroma stored at a Cb
  logic                     expected_cr;
  logic                     stored_nonempty;
  logic [7:0]               stored_first;
  logic [7:0]               stored_last;
  logic [7:0]               stored_du0;
  logic [ROWS-1:0]          stored_rows;
  logic signed [12:0]       stored_row_base;
  logic [3:0]               stored_v_fraction;
  logic [13:0]              stored_a;
  logic signed [14:0]       stored_b;
  logic [13:0]              stored_c;
  logic [2:0]               stored_shift;
  logic                     store_clk;
  logic                     paired;

  assign paired = cr_4 && expected_cr;

  logic                     in_field;
  logic                     luma_nonempty_next;
  logic                     chroma_nonempty_next;
  logic [ROWS-1:0]          chroma_rows_next;
  logic signed [12:0]       chroma_row_base_next;
  logic signed [13:0]       luma_room_next;
  logic signed [13:0]       chroma_room_next;
  logic                     luma_present;
  logic                     chroma_present;
  logic                     rows_present;
  logic                     rows_ok;

  assign in_field = field_open || flags_4[0];

  always_comb begin
    luma_nonempty_next   = in_field && luma_words.nonempty && (luma_rows_4 != '0);
    if (paired) begin
      chroma_nonempty_next = in_field && stored_nonempty;
      chroma_rows_next     = stored_rows;
      chroma_row_base_next = stored_row_base;
    end else begin
      chroma_nonempty_next = in_field && chroma_words_own.nonempty && (chroma_rows_4 != '0);
      chroma_rows_next     = chroma_rows_4;
      chroma_row_base_next = row_base_4;
    end
  end

  // slot c is at or below the newest line when c <= newest - base
  assign luma_room_next   = 14'(window_newest) - 14'(row_base_4);
  assign chroma_room_next = 14'(window_newest) - 14'(chroma_row_base_next);

  always_comb begin
    luma_present   = 1'b1;
    chroma_present = 1'b1;
    for (int slot = 0; slot < ROWS; slot++) begin
      if (luma_nonempty_next && luma_rows_4[slot] && luma_room_next < 14'(slot)) begin
        luma_present = 1'b0;
      end
      if (chroma_nonempty_next && chroma_rows_next[slot] && chroma_room_next < 14'(slot)) begin
        chroma_present = 1'b0;
      end
    end
    rows_present = luma_present && chroma_present;
  end

  // A start-of-field footprint waits for its new window. Before the first
  // one after a core reset, footprints pass at once and come out black.
  always_comb begin
    if (flags_4[0]) begin
      rows_ok    = field_ready && (rows_present || field_ended);
      need_newer = valid_4 && field_ready && !rows_present;
    end else if (!field_open) begin
      rows_ok    = 1'b1;
      need_newer = 1'b0;
    end else begin
      rows_ok    = rows_present || field_ended;
      need_newer = valid_4 && !rows_present;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fp_ready <= 1'b0;
    end else begin
      fp_ready <= valid_4 && fp_valid && !flush && rows_ok && pixel_credit && setup_free && config_loaded;
    end
  end

  // Accepted footprint, which setup registers at the acceptance. Stage 4
  // holds the footprint on the link for as long as it waits, and the window
  // does not move in the cycle before an acceptance, so these are the values
  // that raised fp_ready.
  assign accept_flags    = flags_4;
  assign luma_nonempty   = luma_nonempty_next;
  assign luma_word_first = luma_words.first;
  assign luma_word_last  = luma_words.last;
  assign luma_du0        = luma_words.du0;
  assign luma_rows       = luma_rows_4;
  assign luma_room       = luma_room_next;
  assign luma_v_fraction = v_fraction_4;
  assign luma_a          = a_4;
  assign luma_b          = b_4;
  assign luma_c          = c_4;
  assign chroma_nonempty = chroma_nonempty_next;
  assign chroma_rows     = chroma_rows_next;
  assign chroma_room     = chroma_room_next;
  assign chroma_kind     = cr_4;

  always_comb begin
    if (paired) begin
      chroma_word_first = stored_first;
      chroma_word_last  = stored_last;
      chroma_du0        = stored_du0;
      chroma_v_fraction = stored_v_fraction;
      chroma_a          = stored_a;
      chroma_b          = stored_b;
      chroma_c          = stored_c;
      chroma_shift      = stored_shift;
    end else begin
      chroma_word_first = chroma_words_own.first;
      chroma_word_last  = chroma_words_own.last;
      chroma_du0        = chroma_words_own.du0;
      chroma_v_fraction = v_fraction_4;
      chroma_a          = a_4;
      chroma_b          = b_4;
      chroma_c          = c_4;
      chroma_shift      = shift_4;
    end
  end

  // A Cb keeps its chroma box with K = 1 for the Cr that follows it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_cr <= 1'b0;
    end else if (accept && in_field) begin
      expected_cr <= !flags_4[1] && !cr_4;
    end
  end

  ewa_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (accept && in_field && !cr_4),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (accept && in_field && !cr_4) begin
      stored_nonempty   <= chroma_words_cr.nonempty && (chroma_rows_4 != '0);
      stored_first      <= chroma_words_cr.first;
      stored_last       <= chroma_words_cr.last;
      stored_du0        <= chroma_words_cr.du0;
      stored_rows       <= chroma_rows_4;
      stored_row_base   <= row_base_4;
      stored_v_fraction <= v_fraction_4;
      stored_a          <= a_4;
      stored_b          <= b_4;
      stored_c          <= c_4;
      stored_shift      <= shift_4;
    end
  end

  assign chroma_order_event = accept && in_field && (cr_4 != expected_cr);

endmodule
