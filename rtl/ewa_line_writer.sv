// Line link and bank writes
//
// The writer stores each line in the write bank, luma word i at address i and
// chroma word i at 256 + i, and holds a completed line with ln_ready low until
// the walker moves the window. It counts fields by ln_sof and checks each
// line's length. After a core reset it waits for the first configuration
// load and then takes words without keeping them until ln_sof. While a
// start-of-field footprint waits for the next field, it drops the held line
// and every old-field line that follows.
module ewa_line_writer
  import ewa_pkg::*;
#(
  parameter int ROWS = 7
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // line link
  input  logic                ln_valid,
  output logic                ln_ready,
  input  logic [31:0]         ln_data,
  input  logic                ln_sof,
  input  logic                ln_eol,

  input  logic [8:0]          line_words,
  input  logic                config_loaded,

  // window
  input  logic [3:0]          write_bank,
  input  logic                rotate,
  input  logic                drop_lines,
  output logic                line_held,
  output logic [1:0]          writer_field,

  // bank write port
  output logic [ROWS:0]       write_enable,
  output logic [8:0]          write_address,
  output logic [31:0]         write_data,

  output logic                line_length_event
);

  logic                take;
  logic                synced;
  logic                in_line;
  logic                chroma_half;
  logic                overflow;
  logic [8:0]          word_index;
  logic [8:0]          index_now;
  logic [8:0]          words;
  logic [8:0]          line_words_now;
  logic                starting;
  logic                keep;
  logic                last_of_half;
  logic                length_error;
  logic                cut;
  logic                word_clk;

  assign take = ln_valid && ln_ready;

  // A word with ln_sof starts line 0 even in the middle of a line.
  assign starting       = ln_sof || !in_line;
  assign keep           = synced || ln_sof;
  assign line_words_now = starting ? line_words : words;
  assign index_now      = starting ? 9'd0 : word_index;
  assign last_of_half   = index_now == line_words_now - 9'd1;
  assign cut            = ln_sof && in_line && synced;
  assign length_error   = (starting ? 1'b1 : !chroma_half) || !last_of_half || (!starting && overflow);

  // Word state and bank write registers, clocked only for a kept word. The
  // gate also opens in reset, because a simulation that starts in reset sees
  // no falling reset edge and takes the reset values at a clock edge.
  ewa_clock_gate u_word_gate (
    .clk         (clk),
    .enable      ((take && keep) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      synced       <= 1'b0;
      in_line      <= 1'b0;
      chroma_half  <= 1'b0;
      overflow     <= 1'b0;
      word_index   <= '0;
      words        <= '0;
      writer_field <= '0;
    end else if (take && keep) begin
      synced <= 1'b1;
      if (ln_sof) begin
        writer_field <= writer_field + 2'd1;
      end
      if (starting) begin
        words <= line_words;
      end

      if (ln_eol) begin
        in_line     <= 1'b0;
        chroma_half <= 1'b0;
        overflow    <= 1'b0;
        word_index  <= '0;
      end else begin
        in_line <= 1'b1;
        // Chroma words past the half wrap within the 256 chroma addresses.
        if (!starting && chroma_half) begin
          word_index <= word_index + 9'd1;
          if (last_of_half) begin
            overflow <= 1'b1;
          end
        end else if (last_of_half) begin
          word_index  <= '0;
          chroma_half <= 1'b1;
          overflow    <= 1'b0;
        end else begin
          word_index  <= index_now + 9'd1;
          chroma_half <= 1'b0;
          overflow    <= 1'b0;
        end
      end
    end
  end

  // line end and the length check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_held         <= 1'b0;
      line_length_event <= 1'b0;
    end else begin
      line_length_event <= 1'b0;

      if (take && keep) begin
        if (ln_eol) begin
          line_held         <= !(drop_lines && !ln_sof);
          line_length_event <= cut || length_error;
        end else begin
          line_length_event <= cut;
        end
      end

      // the held line joins the window, or is dropped for the next field
      if (rotate || (drop_lines && line_held)) begin
        line_held <= 1'b0;
      end
    end
  end

  // ln_ready stays low while a completed line waits in the write bank, and
  // after a core reset until the first load brings LINE_WORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ln_ready <= 1'b0;
    end else if (!config_loaded) begin
      ln_ready <= 1'b0;
    end else if (take && keep && ln_eol && !(drop_lines && !ln_sof)) begin
      ln_ready <= 1'b0;
    end else if (line_held && !rotate && !drop_lines) begin
      ln_ready <= 1'b0;
    end else begin
      ln_ready <= 1'b1;
    end
  end

  // bank write, one cycle after the transfer
  logic [8:0] address_next;

  always_comb begin
    if (starting) begin
      address_next = '0;
    end else if (chroma_half) begin
      address_next = {1'b1, word_index[7:0]};
    end else begin
      address_next = word_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      for (int bank = 0; bank <= ROWS; bank++) begin
        write_enable[bank] <= take && keep && (int'(write_bank) == bank);
      end
    end
  end

  // A bank samples these only in the cycle after a kept word, so they load
  // only then.
  always_ff @(posedge word_clk) begin
    if (take && keep) begin
      write_address <= address_next;
      write_data    <= ln_data;
    end
  end

endmodule
