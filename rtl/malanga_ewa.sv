// Malanga-EWA elliptical weighted-average prefilter

// Rows of the window: 7 for malanga_ewa, 8 for the nine-bank derivative
`ifndef EWA_ROWS
`define EWA_ROWS 7
`endif

module malanga_ewa #(
  parameter int ROWS = `EWA_ROWS
) (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // footprint link, north
  input  logic        fp_valid,
  output logic        fp_ready,
  input  logic [17:0] fp_u,
  input  logic [17:0] fp_v,
  input  logic [15:0] fp_a,
  input  logic [15:0] fp_b,
  input  logic [15:0] fp_c,
  input  logic        fp_cr,
  input  logic [1:0]  fp_flags,

  // line link, west
  input  logic        ln_valid,
  output logic        ln_ready,
  input  logic [31:0] ln_data,
  input  logic        ln_sof,
  input  logic        ln_eol,

  // pixel link, east
  output logic        px_valid,
  input  logic        px_ready,
  output logic [19:0] px_data,
  output logic [1:0]  px_flags,

  // fill-and-key bypass, west to east
  input  logic [59:0] bypass_in,
  output logic [59:0] bypass_out,

  // APB, south
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // test, south
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  import ewa_pkg::*;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  ewa_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  ewa_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // configuration
  settings_t              register_settings;
  logic                   register_write;
  logic [STATUS_BITS-1:0] status_clear;
  logic [STATUS_BITS-1:0] status_sync;
  logic                   load_busy;
  logic [STATUS_BITS-1:0] status_event;
  settings_t              settings;
  logic                   config_load;
  logic                   config_loaded;

  ewa_apb_regs #(
    .ROWS (ROWS)
  ) u_apb_regs (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .register_settings (register_settings),
    .register_write    (register_write),
    .status_clear      (status_clear),
    .status_sync       (status_sync),
    .load_busy         (load_busy)
  );

  ewa_config_cdc #(
    .ROWS (ROWS)
  ) u_config_cdc (
    .scan_en           (scan_en),
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .register_settings (register_settings),
    .register_write    (register_write),
    .status_clear      (status_clear),
    .status_sync       (status_sync),
    .load_busy         (load_busy),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .status_event      (status_event),
    .settings          (settings),
    .config_load       (config_load),
    .config_loaded     (config_loaded)
  );

  // pre-check and admission
  logic                     pixel_credit;
  logic                     setup_free;
  logic signed [12:0]       window_newest;
  logic                     field_open;
  logic                     field_ended;
  logic                     field_ready;
  logic                     head_start_of_field;
  logic                     need_newer;
  logic                     fp_accept;
  logic [1:0]               accept_flags;
  logic                     luma_nonempty;
  logic [7:0]               luma_word_first;
  logic [7:0]               luma_word_last;
  logic [7:0]               luma_du0;
  logic [ROWS-1:0]          luma_rows;
  logic signed [13:0]       luma_room;
  logic [3:0]               luma_v_fraction;
  logic [13:0]              luma_a;
  logic signed [14:0]       luma_b;
  logic [13:0]              luma_c;
  logic                     chroma_nonempty;
  logic [7:0]               chroma_word_first;
  logic [7:0]               chroma_word_last;
  logic [7:0]               chroma_du0;
  logic [ROWS-1:0]          chroma_rows;
  logic signed [13:0]       chroma_room;
  logic [3:0]               chroma_v_fraction;
  logic [13:0]              chroma_a;
  logic signed [14:0]       chroma_b;
  logic [13:0]              chroma_c;
  logic [2:0]               chroma_shift;
  logic                     chroma_kind;
  logic                     chroma_order_event;

  ewa_precheck #(.ROWS(ROWS)) u_precheck (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .fp_valid            (fp_valid),
    .fp_ready            (fp_ready),
    .fp_u                (fp_u),
    .fp_v                (fp_v),
    .fp_a                (fp_a),
    .fp_b                (fp_b),
    .fp_c                (fp_c),
    .fp_cr               (fp_cr),
    .fp_flags            (fp_flags),
    .settings            (settings),
    .config_load         (config_load),
    .config_loaded       (config_loaded),
    .pixel_credit        (pixel_credit),
    .setup_free          (setup_free),
    .window_newest       (window_newest),
    .field_open          (field_open),
    .field_ended         (field_ended),
    .field_ready         (field_ready),
    .head_start_of_field (head_start_of_field),
    .need_newer          (need_newer),
    .fp_accept           (fp_accept),
    .accept_flags        (accept_flags),
    .luma_nonempty       (luma_nonempty),
    .luma_word_first     (luma_word_first),
    .luma_word_last      (luma_word_last),
    .luma_du0            (luma_du0),
    .luma_rows           (luma_rows),
    .luma_room           (luma_room),
    .luma_v_fraction     (luma_v_fraction),
    .luma_a              (luma_a),
    .luma_b              (luma_b),
    .luma_c              (luma_c),
    .chroma_nonempty     (chroma_nonempty),
    .chroma_word_first   (chroma_word_first),
    .chroma_word_last    (chroma_word_last),
    .chroma_du0          (chroma_du0),
    .chroma_rows         (chroma_rows),
    .chroma_room         (chroma_room),
    .chroma_v_fraction   (chroma_v_fraction),
    .chroma_a            (chroma_a),
    .chroma_b            (chroma_b),
    .chroma_c            (chroma_c),
    .chroma_shift        (chroma_shift),
    .chroma_kind         (chroma_kind),
    .chroma_order_event  (chroma_order_event)
  );

  // setup, clocked only while a footprint is in it
  logic                               setup_clk;
  logic                               setup_busy;
  logic [3:0]                         write_bank;
  logic                               pending;
  logic                               pending_known;
  logic [ROWS:0]                      pending_banks;
  logic                               late_row_event;
  logic                               walk_start;
  logic [1:0]                         walk_flags;
  logic [3:0]                         walk_write_bank;
  logic                               walk_luma_nonempty;
  logic [7:0]                         walk_luma_first;
  logic [7:0]                         walk_luma_last;
  logic [ROWS-1:0]                    walk_luma_mask;
  logic                               walk_chroma_nonempty;
  logic [7:0]                         walk_chroma_first;
  logic [7:0]                         walk_chroma_last;
  logic [ROWS-1:0]                    walk_chroma_mask;
  logic [2:0]                         walk_chroma_shift;
  logic                               walk_chroma_kind;
  logic [3*ROWS-1:0][RADIUS_BITS-1:0] seed_q;
  logic [3*ROWS-1:0][RADIUS_BITS-1:0] seed_d;
  logic [RADIUS_BITS-1:0]             seed_k;

  ewa_clock_gate u_setup_gate (
    .clk       (clk),
    .enable      (fp_accept || setup_busy),
    .test_enable (scan_en),
    .gated_clk (setup_clk)
  );

  ewa_setup #(.ROWS(ROWS)) u_setup (
    .clk                  (setup_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .fp_accept            (fp_accept),
    .accept_flags         (accept_flags),
    .luma_nonempty        (luma_nonempty),
    .luma_word_first      (luma_word_first),
    .luma_word_last       (luma_word_last),
    .luma_du0             (luma_du0),
    .luma_rows            (luma_rows),
    .luma_room            (luma_room),
    .luma_v_fraction      (luma_v_fraction),
    .luma_a               (luma_a),
    .luma_b               (luma_b),
    .luma_c               (luma_c),
    .chroma_nonempty      (chroma_nonempty),
    .chroma_word_first    (chroma_word_first),
    .chroma_word_last     (chroma_word_last),
    .chroma_du0           (chroma_du0),
    .chroma_rows          (chroma_rows),
    .chroma_room          (chroma_room),
    .chroma_v_fraction    (chroma_v_fraction),
    .chroma_a             (chroma_a),
    .chroma_b             (chroma_b),
    .chroma_c             (chroma_c),
    .chroma_shift         (chroma_shift),
    .chroma_kind          (chroma_kind),
    .window_newest        (window_newest),
    .write_bank           (write_bank),
    .busy                 (setup_busy),
    .setup_free           (setup_free),
    .pending              (pending),
    .pending_known        (pending_known),
    .pending_banks        (pending_banks),
    .late_row_event       (late_row_event),
    .walk_start           (walk_start),
    .walk_flags           (walk_flags),
    .walk_write_bank      (walk_write_bank),
    .walk_luma_nonempty   (walk_luma_nonempty),
    .walk_luma_first      (walk_luma_first),
    .walk_luma_last       (walk_luma_last),
    .walk_luma_mask       (walk_luma_mask),
    .walk_chroma_nonempty (walk_chroma_nonempty),
    .walk_chroma_first    (walk_chroma_first),
    .walk_chroma_last     (walk_chroma_last),
    .walk_chroma_mask     (walk_chroma_mask),
    .walk_chroma_shift    (walk_chroma_shift),
    .walk_chroma_kind     (walk_chroma_kind),
    .seed_q               (seed_q),
    .seed_d               (seed_d),
    .seed_k               (seed_k)
  );

  // walker and window
  logic                line_held;
  logic [1:0]          writer_field;
  logic                rotate;
  logic                drop_lines;
  logic [ROWS:0]       read_enable;
  logic [8:0]          read_address;
  logic                col_valid;
  logic                col_first;
  logic                col_last;
  logic                col_kind;
  logic                col_box_empty;
  logic                col_chroma_kind;
  logic                col_word_parity;
  logic [2:0]          col_shift;
  logic [ROWS-1:0]     col_row_mask;
  logic [3:0]          col_write_bank;
  logic                col_pixel_last;
  logic [1:0]          col_flags;

  ewa_walker #(.ROWS(ROWS)) u_walker (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .head_start_of_field  (head_start_of_field),
    .need_newer           (need_newer),
    .fp_accept            (fp_accept),
    .pending              (pending),
    .pending_known        (pending_known),
    .pending_banks        (pending_banks),
    .line_held            (line_held),
    .writer_field         (writer_field),
    .rotate               (rotate),
    .drop_lines           (drop_lines),
    .window_newest        (window_newest),
    .write_bank           (write_bank),
    .field_open           (field_open),
    .field_ended          (field_ended),
    .field_ready          (field_ready),
    .walk_start           (walk_start),
    .walk_flags           (walk_flags),
    .walk_write_bank      (walk_write_bank),
    .walk_luma_nonempty   (walk_luma_nonempty),
    .walk_luma_first      (walk_luma_first),
    .walk_luma_last       (walk_luma_last),
    .walk_luma_mask       (walk_luma_mask),
    .walk_chroma_nonempty (walk_chroma_nonempty),
    .walk_chroma_first    (walk_chroma_first),
    .walk_chroma_last     (walk_chroma_last),
    .walk_chroma_mask     (walk_chroma_mask),
    .walk_chroma_shift    (walk_chroma_shift),
    .walk_chroma_kind     (walk_chroma_kind),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .col_valid            (col_valid),
    .col_first            (col_first),
    .col_last             (col_last),
    .col_kind             (col_kind),
    .col_box_empty        (col_box_empty),
    .col_chroma_kind      (col_chroma_kind),
    .col_word_parity      (col_word_parity),
    .col_shift            (col_shift),
    .col_row_mask         (col_row_mask),
    .col_write_bank       (col_write_bank),
    .col_pixel_last       (col_pixel_last),
    .col_flags            (col_flags)
  );

  // line writer
  logic [ROWS:0]       write_enable;
  logic [8:0]          write_address;
  logic [31:0]         write_data;
  logic                line_length_event;

  ewa_line_writer #(.ROWS(ROWS)) u_line_writer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ln_valid          (ln_valid),
    .ln_ready          (ln_ready),
    .ln_data           (ln_data),
    .ln_sof            (ln_sof),
    .ln_eol            (ln_eol),
    .line_words        (settings.line_words),
    .config_loaded     (config_loaded),
    .write_bank        (write_bank),
    .rotate            (rotate),
    .drop_lines        (drop_lines),
    .line_held         (line_held),
    .writer_field      (writer_field),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .line_length_event (line_length_event)
  );

  // line banks
  logic [ROWS:0][31:0] bank_data;

  for (genvar b = 0; b <= ROWS; b++) begin : gen_bank
    ewa_line_bank u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (write_enable[b]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .read_data     (bank_data[b])
    );
  end

  // datapath
  logic                sum_valid;
  logic                sum_kind;
  logic                sum_box_empty;
  logic                sum_pixel_last;
  logic [1:0]          sum_flags;
  logic [14:0]         weight_sum;
  logic [24:0]         product_sum;
  logic                pixel_valid;
  logic [19:0]         pixel_data;
  logic [1:0]          pixel_flags;
  logic                zero_weight_event;

  ewa_tap_array #(.ROWS(ROWS)) u_tap_array (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .col_valid       (col_valid),
    .col_first       (col_first),
    .col_last        (col_last),
    .col_kind        (col_kind),
    .col_box_empty   (col_box_empty),
    .col_chroma_kind (col_chroma_kind),
    .col_word_parity (col_word_parity),
    .col_shift       (col_shift),
    .col_row_mask    (col_row_mask),
    .col_write_bank  (col_write_bank),
    .col_pixel_last  (col_pixel_last),
    .col_flags       (col_flags),
    .seed_q          (seed_q),
    .seed_d          (seed_d),
    .seed_k          (seed_k),
    .bank_data       (bank_data),
    .sum_valid       (sum_valid),
    .sum_kind        (sum_kind),
    .sum_box_empty   (sum_box_empty),
    .sum_pixel_last  (sum_pixel_last),
    .sum_flags       (sum_flags),
    .weight_sum      (weight_sum),
    .product_sum     (product_sum)
  );

  ewa_normalizer u_normalizer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .sum_valid         (sum_valid),
    .sum_kind          (sum_kind),
    .sum_box_empty     (sum_box_empty),
    .sum_pixel_last    (sum_pixel_last),
    .sum_flags         (sum_flags),
    .weight_sum        (weight_sum),
    .product_sum       (product_sum),
    .pixel_valid       (pixel_valid),
    .pixel_data        (pixel_data),
    .pixel_flags       (pixel_flags),
    .zero_weight_event (zero_weight_event)
  );

  ewa_pixel_fifo u_pixel_fifo (
    .clk          (clk),
    .rst_n        (core_rst_n),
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

  // status events
  always_comb begin
    status_event = '0;
    status_event[STATUS_ZERO_WEIGHT]  = zero_weight_event;
    status_event[STATUS_LATE_ROW]     = late_row_event;
    status_event[STATUS_LINE_LENGTH]  = line_length_event;
    status_event[STATUS_CHROMA_ORDER] = chroma_order_event;
  end

  // fill-and-key bypass
  ewa_bypass u_bypass (
    .clk        (clk),
    .bypass_in  (bypass_in),
    .bypass_out (bypass_out)
  );

  // Scan chains are stitched after placement; until then the outputs are tied.
  assign scan_out = '0;

endmodule
