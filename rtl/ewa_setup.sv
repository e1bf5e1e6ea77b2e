// Radius seeds and walk set-up of an accepted footprint
//
// Setup runs a fixed schedule from the acceptance: two cycles of products
// give the coefficients of Q as a quadratic in the candidate slot of a lane
// row, then three cycles evaluate that quadratic for a group of lane rows
// each, and one more cycle expands every row to its three samples. Luma goes
// first and chroma follows three cycles behind, so the seed registers hold
// luma for the first luma column and chroma for the first chroma column,
// three cycles later. Row masks and the late-row check come from the window
// taken at acceptance.
module ewa_setup
  import ewa_pkg::*;
#(
  parameter int ROWS = 7
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // accepted footprint
  input  logic                                 fp_accept,
  input  logic [1:0]                           accept_flags,
  input  logic                                 luma_nonempty,
  input  logic [7:0]                           luma_word_first,
  input  logic [7:0]                           luma_word_last,
  input  logic [7:0]                           luma_du0,
  input  logic [ROWS-1:0]                      luma_rows,
  input  logic signed [13:0]                   luma_room,
  input  logic [3:0]                           luma_v_fraction,
  input  logic [13:0]                          luma_a,
  input  logic signed [14:0]                   luma_b,
  input  logic [13:0]                          luma_c,
  input  logic                                 chroma_nonempty,
  input  logic [7:0]                           chroma_word_first,
  input  logic [7:0]                           chroma_word_last,
  input  logic [7:0]                           chroma_du0,
  input  logic [ROWS-1:0]                      chroma_rows,
  input  logic signed [13:0]                   chroma_room,
  input  logic [3:0]                           chroma_v_fraction,
  input  logic [13:0]                          chroma_a,
  input  logic signed [14:0]                   chroma_b,
  input  logic [13:0]                          chroma_c,
  input  logic [2:0]                           chroma_shift,
  input  logic                                 chroma_kind,

  // window at acceptance
  input  logic signed [12:0]                   window_newest,
  input  logic [3:0]                           write_bank,

  // state
  output logic                                 busy,
  output logic                                 setup_free,
  output logic                                 pending,
  output logic                                 pending_known,
  output logic [ROWS:0]                        pending_banks,
  output logic                                 late_row_event,

  // walk of the footprint, taken by the walker at walk_start
  output logic                                 walk_start,
  output logic [1:0]                           walk_flags,
  output logic [3:0]                           walk_write_bank,
  output logic                                 walk_luma_nonempty,
  output logic [7:0]                           walk_luma_first,
  output logic [7:0]                           walk_luma_last,
  output logic [ROWS-1:0]                      walk_luma_mask,
  output logic                                 walk_chroma_nonempty,
  output logic [7:0]                           walk_chroma_first,
  output logic [7:0]                           walk_chroma_last,
  output logic [ROWS-1:0]                      walk_chroma_mask,
  output logic [2:0]                           walk_chroma_shift,
  output logic                                 walk_chroma_kind,

  // seeds, luma from the first luma column and chroma from the first chroma column
  output logic [3*ROWS-1:0][RADIUS_BITS-1:0]   seed_q,
  output logic [3*ROWS-1:0][RADIUS_BITS-1:0]   seed_d,
  output logic [RADIUS_BITS-1:0]               seed_k
);

  localparam int HALF = (ROWS - 1) / 2;
  localparam int GROUP = (ROWS + 2) / 3;
  localparam int STAGES = 9;

  typedef logic [RADIUS_BITS-1:0] radius_t;

  // schedule: stage[k] is high k cycles after the acceptance
  logic [STAGES:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-1:1], fp_accept};
    end
  end

  assign busy       = stage != '0;
  assign setup_free = stage[4:1] == '0;
  assign walk_start = stage[6];
  assign pending    = stage[6:1] != '0;

  // ------------------------------------------------------------------
  // footprint held from acceptance until its walk starts
  // ------------------------------------------------------------------
  logic [1:0]           held_flags;
  logic [3:0]           held_write_bank;
  logic [3:0]           line_count;
  logic [1:0]           held_nonempty;
  logic [7:0]           held_first [2];
  logic [7:0]           held_last [2];
  logic [ROWS-1:0]      held_rows [2];
  logic signed [13:0]   held_room [2];
  logic [2:0]           held_shift;
  logic                 held_kind;

  always_ff @(posedge clk) begin
    if (fp_accept) begin
      held_flags      <= accept_flags;
      held_write_bank <= write_bank;
      if (window_newest >= 13'(ROWS - 1)) begin
        line_count <= 4'(ROWS);
      end else if (window_newest < 0) begin
        line_count <= 4'd0;
      end else begin
        line_count <= 4'(window_newest + 13'sd1);
      end
      held_nonempty   <= {chroma_nonempty, luma_nonempty};
      held_first[0]   <= luma_word_first;
      held_first[1]   <= chroma_word_first;
      held_last[0]    <= luma_word_last;
      held_last[1]    <= chroma_word_last;
      held_rows[0]    <= luma_rows;
      held_rows[1]    <= chroma_rows;
      held_room[0]    <= luma_room;
      held_room[1]    <= chroma_room;
      held_shift      <= chroma_shift;
      held_kind       <= chroma_kind;
    end
  end

  // ------------------------------------------------------------------
  // lane rows against the window
  // ------------------------------------------------------------------
  // Lane row r reads bank r below the write bank and bank r + 1 from it on,
  // so its line is newest - age with the age below, and its slot is
  // room - age. Only rooms from 0 to 2 ROWS - 2 can place a slot in range.
  logic [3:0]          age [ROWS];
  logic [ROWS-1:0]     row_valid;
  logic                room_fits [2];
  logic signed [4:0]   row_slot [2][ROWS];
  logic [ROWS-1:0]     mask_next [2];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      if (row < int'(held_write_bank)) begin
        age[row] = 4'(int'(held_write_bank) - 1 - row);
      end else begin
        age[row] = 4'(int'(held_write_bank) + ROWS - 1 - row);
      end
      row_valid[row] = age[row] < line_count;
    end
    for (int kind = 0; kind < 2; kind++) begin
      room_fits[kind] = held_room[kind] >= 0 && held_room[kind] <= 14'(2 * ROWS - 2);
      for (int row = 0; row < ROWS; row++) begin
        row_slot[kind][row] = signed'({1'b0, held_room[kind][3:0]}) - signed'({1'b0, age[row]});
        mask_next[kind][row] = held_nonempty[kind] && row_valid[row] && room_fits[kind]
          && row_slot[kind][row] >= 0 && row_slot[kind][row] < 5'(ROWS)
          && held_rows[kind][row_slot[kind][row][2:0]];
      end
    end
  end

  // A needed slot s is late when its line is past the newest (s > room) or
  // has left the window (room - s >= line count).
  logic signed [13:0]  line_span;
  logic [1:0]          late_next;

  assign line_span = signed'({10'b0, line_count});

  always_comb begin
    for (int kind = 0; kind < 2; kind++) begin
      late_next[kind] = 1'b0;
      for (int slot = 0; slot < ROWS; slot++) begin
        if (held_nonempty[kind] && held_rows[kind][slot]
            && (14'(slot) > held_room[kind] || held_room[kind] - 14'(slot) >= line_span)) begin
          late_next[kind] = 1'b1;
        end
      end
    end
  end

  // walk fields, complete one cycle after acceptance
  logic [ROWS-1:0] mask [2];

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      mask <= mask_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_row_event <= 1'b0;
    end else begin
      late_row_event <= stage[1] && (late_next != 2'b00);
    end
  end

  function automatic logic [ROWS:0] banks_of(input logic [ROWS-1:0] rows, input logic [3:0] bank);
    logic [ROWS:0] result;
    logic [ROWS:0] padded;
    // padded so that no select falls past the lane rows
    padded = {1'b0, rows};
    for (int index = 0; index <= ROWS; index++) begin
      if (index < int'(bank)) begin
        result[index] = padded[index];
      end else if (index > int'(bank)) begin
        result[index] = padded[index-1];
      end else begin
        result[index] = 1'b0;
      end
    end
    return result;
  endfunction

  assign pending_known = !stage[1];
  assign pending_banks = banks_of(mask[0] | mask[1], held_write_bank);

  assign walk_flags           = held_flags;
  assign walk_write_bank      = held_write_bank;
  assign walk_luma_nonempty   = held_nonempty[0];
  assign walk_luma_first      = held_first[0];
  assign walk_luma_last       = held_last[0];
  assign walk_luma_mask       = mask[0];
  assign walk_chroma_nonempty = held_nonempty[1];
  assign walk_chroma_first    = held_first[1];
  assign walk_chroma_last     = held_last[1];
  assign walk_chroma_mask     = mask[1];
  assign walk_chroma_shift    = held_shift;
  assign walk_chroma_kind     = held_kind;

  // ------------------------------------------------------------------
  // operands: luma from the acceptance, chroma from stage 3 on
  // ------------------------------------------------------------------
  // The operand register holds the kind that the products and terms work
  // on, so no kind select sits in front of a multiplier.
  typedef struct packed {
    logic signed [7:0]  du0;
    logic [3:0]         v_fraction;
    logic [13:0]        a;
    logic signed [14:0] b;
    logic [13:0]        c;
  } operand_t;

  operand_t operand;
  operand_t chroma_operand;

  always_ff @(posedge clk) begin
    if (fp_accept) begin
      operand        <= '{luma_du0, luma_v_fraction, luma_a, luma_b, luma_c};
      chroma_operand <= '{chroma_du0, chroma_v_fraction, chroma_a, chroma_b, chroma_c};
    end else if (stage[3]) begin
      operand        <= chroma_operand;
    end
  end

  // ------------------------------------------------------------------
  // products: luma in stages 1 and 2, chroma in stages 4 and 5
  // ------------------------------------------------------------------
  // With dv_b = -dv_magnitude the distance of the first candidate slot and
  // c the slot, Q(c) = a0 + c a1 + c^2 256 C' and F(c) = f0 + c 256 B',
  // where F is the first difference along the samples of a row:
  //   a0 = A' du0^2 - dv_magnitude (B' du0 - C' dv_magnitude)
  //   a1 = 16 (B' du0 - 2 C' dv_magnitude)
  //   f0 = 32 A' du0 + 256 A' - 16 B' dv_magnitude
  // All of it is mod 2^30. The products run every cycle, and the terms load
  // in stages 2 and 5.
  logic [5:0]           dv_magnitude;
  logic signed [21:0]   product_a_du;
  logic signed [23:0]   product_mixed;
  logic [19:0]          product_c_dv;
  logic signed [20:0]   product_b_dv;

  assign dv_magnitude = 6'(16 * HALF) + 6'(operand.v_fraction);

  always_ff @(posedge clk) begin
    product_a_du  <= signed'({1'b0, operand.a}) * signed'(operand.du0);
    product_mixed <= signed'(operand.b) * signed'(operand.du0)
                     - signed'({1'b0, operand.c}) * signed'({1'b0, dv_magnitude});
    product_c_dv  <= operand.c * dv_magnitude;
    product_b_dv  <= signed'(operand.b) * signed'({1'b0, dv_magnitude});
  end

  radius_t              term_a0;
  logic [29:4]          term_a1;
  logic [29:4]          term_f0;
  logic [13:0]          term_a;
  logic signed [14:0]   term_b;
  logic [13:0]          term_c;

  always_ff @(posedge clk) begin
    if (stage[2] || stage[5]) begin
      term_a0 <= radius_t'(30'(signed'(operand.du0)) * 30'(product_a_du)
                           - 30'(signed'({1'b0, dv_magnitude})) * 30'(product_mixed));
      term_a1 <= 26'(26'(product_mixed) - 26'(product_c_dv));
      term_f0 <= 26'(27'(product_a_du) * 27'sd2 + signed'(27'({operand.a, 4'b0000})) - 27'(product_b_dv));
      term_a  <= operand.a;
      term_b  <= operand.b;
      term_c  <= operand.c;
    end
  end

  // ------------------------------------------------------------------
  // row groups: luma in stages 3 to 5, chroma in stages 6 to 8
  // ------------------------------------------------------------------
  // Lane row GROUP g + i is evaluated in group g by evaluator i. The slots and
  // their squares of the next group are registered a cycle ahead.
  logic                 group_active;
  logic [1:0]           group;
  logic [1:0]           next_group;
  logic [2:0]           lane_base;
  logic [3:0]           lane_bank;
  logic [2:0]           group_slot [GROUP];
  logic [5:0]           group_square [GROUP];

  assign group_active = stage[3] || stage[4] || stage[5] || stage[6] || stage[7] || stage[8];

  always_comb begin
    if (stage[3] || stage[6]) begin
      group = 2'd0;
    end else if (stage[4] || stage[7]) begin
      group = 2'd1;
    end else begin
      group = 2'd2;
    end
    if (stage[2] || stage[5]) begin
      next_group = 2'd0;
    end else if (stage[3] || stage[6]) begin
      next_group = 2'd1;
    end else begin
      next_group = 2'd2;
    end
  end

  // Lane row r holds slot r + room + 1 - write bank, less ROWS from the
  // write bank on. The next footprint may be accepted while chroma groups
  // remain, so the kind's slot base and write bank are copied before that.
  always_ff @(posedge clk) begin
    if (stage[1] || stage[4]) begin
      lane_base <= 3'(held_room[stage[4]] + 14'sd1 - signed'({10'b0, held_write_bank}));
      lane_bank <= held_write_bank;
    end
  end

  // slot of lane row r, mod 8
  function automatic logic [2:0] lane_slot(input logic [2:0] base, input int row, input logic [3:0] bank);
    if (row < int'(bank)) begin
      return 3'(int'(base) + row);
    end else begin
      return 3'(int'(base) + row - ROWS);
    end
  endfunction

  logic [2:0] slot_next [GROUP];

  always_comb begin
    for (int index = 0; index < GROUP; index++) begin
      slot_next[index] = '0;
      for (int candidate = 0; candidate < 3; candidate++) begin
        if (int'(next_group) == candidate) begin
          slot_next[index] = lane_slot(lane_base, candidate * GROUP + index, lane_bank);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < GROUP; index++) begin
      group_slot[index]   <= slot_next[index];
      group_square[index] <= 6'(slot_next[index]) * 6'(slot_next[index]);
    end
  end

  // Q and F of the group's rows, every cycle; the seed registers of a group
  // take them only in the cycle after its turn. F is kept without its four
  // low bits, which are zero. Registers that hold the upper bits of a value
  // count their bits from 0, so that each bit has the same name in the RTL
  // and in the netlist.
  logic                 expand_active;
  logic [1:0]           expand_group;
  radius_t              expand_q [GROUP];
  logic [25:0]          expand_f [GROUP];
  logic [13:0]          expand_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expand_active <= 1'b0;
    end else begin
      expand_active <= group_active;
    end
  end

  always_ff @(posedge clk) begin
    expand_group <= group;
    expand_a     <= term_a;
    for (int index = 0; index < GROUP; index++) begin
      expand_q[index] <= term_a0 + (radius_t'(radius_t'(term_a1) * radius_t'(group_slot[index])) << 4)
                         + (radius_t'(term_c * group_square[index]) << 8);
      expand_f[index] <= term_f0 + 26'(26'(term_b) * signed'({1'b0, group_slot[index]}) * 26'sd16);
    end
  end

  // ------------------------------------------------------------------
  // expansion to three samples a row
  // ------------------------------------------------------------------
  // Q(s=1) = Q + F, Q(s=2) = Q + 2F + 512A', D(s) = 3F + 1536A'(1 + s),
  // and the second difference is 4608A' for every lane. Each row group has
  // its own clock gate, which saves a load enable on every seed bit.
  //
  // F is a multiple of 16, so the samples of a row share the low four bits
  // of Q, and every D has them zero. Below bit 9 the three D of a row equal
  // 3F. Q(s=2) also shares bit 4 with Q(s=0), since 2F and 512A' are zero
  // below bit 5, and D(s=2) shares bit 9 with D(s=0), since 9A' and 3A' are
  // both odd or both even. The seed registers keep each shared bit once.
  logic [2:0]  group_clk;
  radius_t     expand_f_full [GROUP];
  radius_t     three_f [GROUP];
  radius_t     lane_q [GROUP][3];
  radius_t     lane_d [GROUP][3];
  logic [15:0] expand_a3;
  logic [17:0] expand_a9;
  logic [26:9] seed_k_bits;

  assign expand_a3 = 16'(expand_a) * 16'd3;
  assign expand_a9 = 18'(expand_a) * 18'd9;

  always_comb begin
    for (int index = 0; index < GROUP; index++) begin
      expand_f_full[index] = {expand_f[index], 4'b0000};
      three_f[index]       = expand_f_full[index] + (expand_f_full[index] << 1);
      lane_q[index][0]     = expand_q[index];
      lane_q[index][1]     = expand_q[index] + expand_f_full[index];
      lane_q[index][2]     = expand_q[index] + (expand_f_full[index] << 1) + (radius_t'(expand_a) << 9);
      lane_d[index][0]     = three_f[index] + (radius_t'(expand_a3) << 9);
      lane_d[index][1]     = three_f[index] + (radius_t'(expand_a3) << 10);
      lane_d[index][2]     = three_f[index] + (radius_t'(expand_a9) << 9);
    end
  end

  for (genvar candidate = 0; candidate < 3; candidate++) begin : gen_group
    ewa_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (expand_active && int'(expand_group) == candidate),
      .test_enable (scan_en),
      .gated_clk   (group_clk[candidate])
    );

    for (genvar index = 0; index < GROUP; index++) begin : gen_row
      if (candidate * GROUP + index < ROWS) begin : gen_present
        localparam int LANE = 3 * (candidate * GROUP + index);

        // bits 29:4, 29:5, 29:4, 29:9 and 29:10
        radius_t      row_q0;
        logic [25:0]  row_q1;
        logic [24:0]  row_q2;
        logic [25:0]  row_d0;
        logic [20:0]  row_d1;
        logic [19:0]  row_d2;

        always_ff @(posedge group_clk[candidate]) begin
          row_q0 <= lane_q[index][0];
          row_q1 <= lane_q[index][1][29:4];
          row_q2 <= lane_q[index][2][29:5];
          row_d0 <= lane_d[index][0][29:4];
          row_d1 <= lane_d[index][1][29:9];
          row_d2 <= lane_d[index][2][29:10];
        end

        assign seed_q[LANE]     = row_q0;
        assign seed_q[LANE + 1] = {row_q1, row_q0[3:0]};
        assign seed_q[LANE + 2] = {row_q2, row_q0[4:0]};
        assign seed_d[LANE]     = {row_d0, 4'b0000};
        assign seed_d[LANE + 1] = {row_d1, row_d0[4:0], 4'b0000};
        assign seed_d[LANE + 2] = {row_d2, row_d0[5:0], 4'b0000};
      end
    end
  end

  always_ff @(posedge group_clk[0]) begin
    seed_k_bits <= expand_a9;
  end

  assign seed_k = {3'b000, seed_k_bits, 9'b0};

endmodule
