// Processing engine: timestamp and score banks, pass sequencing, peak search and refinement.
module lrp_engine #(
  parameter LANES = 20,
  parameter WORDS = 512
) (
  input  wire                       clk,
  input  wire                       rst_n,
  input  wire                       weight_rst_n,     // for the weight SRAM's inputs
  input  wire                       scan_en,
  input  wire                       soft_reset,
  // INGEST
  output wire [3:0]                 bank_free,
  input  wire                       ing_claim,
  input  wire                       ing_write,
  input  wire [1:0]                 ing_bank,
  input  wire [$clog2(WORDS)-1:0]   ing_address,
  input  wire [15:0]                ing_data,
  input  wire                       ing_close,
  input  wire [$clog2(WORDS):0]     ing_word_count,
  input  wire [15:0]                ing_pixel_number,
  input  wire [15:0]                ing_background,
  input  wire [3:0]                 ing_table_index,
  input  wire                       ing_cap_overflow,
  // CONFIG
  input  wire [12:0]                cfg_period0,
  input  wire [12:0]                cfg_period1,
  input  wire [12:0]                cfg_period2,
  input  wire [12:0]                cfg_period3,
  input  wire [8:0]                 cfg_sep,
  // WEIGHT SRAM ACCESS FROM SPI
  input  wire                       host_wt_request,
  input  wire                       host_wt_write,
  input  wire [7:0]                 host_wt_address,
  input  wire [15:0]                host_wt_write_data,
  output wire                       host_wt_done,
  output wire [15:0]                host_wt_read_data,
  // RESULT RECORD
  output wire                       rec_valid,
  input  wire                       rec_ready,
  output wire [15:0]                rec_pixel_number,
  output wire [15:0]                rec_range_a,
  output wire [15+$clog2(WORDS):0]  rec_score_a,
  output wire [15:0]                rec_range_b,
  output wire [15+$clog2(WORDS):0]  rec_score_b,
  output wire [15:0]                rec_background,
  output wire [15:0]                rec_flags,
  output wire                       busy,
  // LANES
  output reg                        bc_valid,
  output reg                        bc_first,
  output reg                        bc_last,
  output reg  [1:0]                 bc_shift,
  output reg  [1:0]                 bc_period,
  output reg  [12:0]                bc_bin,
  output wire                       ph_write,
  output wire [$clog2(LANES/2)-1:0] ph_pair,
  output wire [51:0]                ph_even,
  output wire [51:0]                ph_odd,
  output wire                       ph_even_enable,
  output wire                       ph_odd_enable,
  output wire                       wt_write,
  output wire                       wt_all,
  output wire [3:0]                 wt_entry,
  output wire [15:0]                wt_data,
  output wire [$clog2(LANES/2)-1:0] sc_pair,
  input  wire [15+$clog2(WORDS):0]  sc_even,
  input  wire [15+$clog2(WORDS):0]  sc_odd
);

  localparam PAIR_BITS = $clog2(LANES / 2);
  localparam WORD_BITS = $clog2(WORDS);
  localparam SCORE_BITS = 16 + WORD_BITS;

  wire clear = soft_reset;
  genvar i;

  // SEQUENCER
  wire               prep_start;
  wire signed [17:0] prep_base;
  wire [6:0]         prep_step;
  wire [1:0]         prep_shift;
  wire               prep_advance;
  wire [3:0]         prep_table;
  wire               prep_flat;
  wire               phase_ready;
  wire               table_ready;
  wire               pass_start;
  wire               rd_read;
  wire [1:0]         rd_bank;
  wire [WORD_BITS-1:0] rd_address;
  wire               rd_first;
  wire               rd_last;
  wire [1:0]         rd_shift;
  wire               tail_fine;
  wire               tail_buffer;
  wire [9:0]         tail_word;
  wire               tail_job_end;
  wire [1:0]         tail_bank;
  wire [1:0]         tail_fine_id;
  wire signed [17:0] tail_base;
  wire [6:0]         tail_step;
  wire               coarse_done;
  wire [1:0]         coarse_bank;
  wire               peak_start;
  wire               peak_start_buffer;
  wire               peak_done;
  wire [9:0]         peak_first;
  wire [9:0]         peak_second;
  wire               refine_done;
  wire [1:0]         refine_done_pass;
  wire [15:0]        range_a1;
  wire [15:0]        range_b1;
  wire [15:0]        range_a2;
  wire [SCORE_BITS-1:0] score_a2;
  wire [15:0]        range_b2;
  wire [SCORE_BITS-1:0] score_b2;

  lrp_sequencer #(
    .LANES (LANES),
    .WORDS (WORDS)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (clear),
    .bank_free        (bank_free),
    .ing_claim        (ing_claim),
    .ing_bank         (ing_bank),
    .ing_close        (ing_close),
    .ing_word_count   (ing_word_count),
    .ing_pixel_number (ing_pixel_number),
    .ing_background   (ing_background),
    .ing_table_index  (ing_table_index),
    .ing_cap_overflow (ing_cap_overflow),
    .prep_start       (prep_start),
    .prep_base        (prep_base),
    .prep_step        (prep_step),
    .prep_shift       (prep_shift),
    .prep_advance     (prep_advance),
    .prep_table       (prep_table),
    .prep_flat        (prep_flat),
    .phase_ready      (phase_ready),
    .table_ready      (table_ready),
    .pass_start       (pass_start),
    .rd_read          (rd_read),
    .rd_bank          (rd_bank),
    .rd_address       (rd_address),
    .rd_first         (rd_first),
    .rd_last          (rd_last),
    .rd_shift         (rd_shift),
    .tail_fine        (tail_fine),
    .tail_buffer      (tail_buffer),
    .tail_word        (tail_word),
    .tail_job_end     (tail_job_end),
    .tail_bank        (tail_bank),
    .tail_fine_id     (tail_fine_id),
    .tail_base        (tail_base),
    .tail_step        (tail_step),
    .coarse_done      (coarse_done),
    .coarse_bank      (coarse_bank),
    .peak_start       (peak_start),
    .peak_buffer      (peak_start_buffer),
    .peak_done        (peak_done),
    .peak_first       (peak_first),
    .peak_second      (peak_second),
    .refine_done      (refine_done),
    .refine_pass      (refine_done_pass),
    .range_a1         (range_a1),
    .range_b1         (range_b1),
    .range_a2         (range_a2),
    .score_a2         (score_a2),
    .range_b2         (range_b2),
    .score_b2         (score_b2),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_pixel_number (rec_pixel_number),
    .rec_range_a      (rec_range_a),
    .rec_score_a      (rec_score_a),
    .rec_range_b      (rec_range_b),
    .rec_score_b      (rec_score_b),
    .rec_background   (rec_background),
    .rec_flags        (rec_flags),
    .busy             (busy)
  );

  // TIMESTAMP BANKS (S0, S1)
  wire [63:0] ts_read_data;
  reg  [59:0] ts_held;          // S1, bits 14:0 of each bank

  generate
    for (i = 0; i < 4; i = i + 1) begin : ts_bank
      wire ingest_access = ing_write && (ing_bank == i);
      wire pass_access = rd_read && (rd_bank == i);

      lrp_sram_ts #(
        .WORDS (WORDS)
      ) u_bank (
        .clk        (clk),
        .enable     (ingest_access || pass_access),
        .write      (ingest_access),
        .address    (ingest_access ? ing_address : rd_address),
        .write_data (ing_data),
        .read_data  (ts_read_data[i * 16 +: 16])
      );
    end
  endgenerate

  // BROADCAST PIPELINE (S1, S2)
  reg       p1_read;
  reg       p1_first;
  reg       p1_last;
  reg [1:0] p1_bank;
  reg [1:0] p1_shift;
  reg       p2_read;
  reg       p2_first;
  reg       p2_last;
  reg [1:0] p2_bank;
  reg [1:0] p2_shift;

  wire [14:0] p2_word = ts_held[p2_bank * 15 +: 15];

  // Each bank's word is taken only in the cycle after a pass read of that bank.
  generate
    for (i = 0; i < 4; i = i + 1) begin : ts_hold
      wire ts_held_load = p1_read && (p1_bank == i);
      wire ts_held_clk;

      lrp_clock_gate u_ts_held_gate (
        .clk         (clk),
        .enable      (ts_held_load),
        .test_enable (scan_en),
        .gated_clk   (ts_held_clk)
      );

      always @(posedge ts_held_clk or negedge rst_n) begin
        if (!rst_n) begin
          ts_held[i * 15 +: 15] <= 15'd0;
        end else begin
          ts_held[i * 15 +: 15] <= ts_read_data[i * 16 +: 15];
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_read <= 1'b0;
      p1_first <= 1'b0;
      p1_last <= 1'b0;
      p1_bank <= 2'd0;
      p1_shift <= 2'd0;
      p2_read <= 1'b0;
      p2_first <= 1'b0;
      p2_last <= 1'b0;
      p2_bank <= 2'd0;
      p2_shift <= 2'd0;
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
      bc_shift <= 2'd0;
      bc_period <= 2'd0;
      bc_bin <= 13'd0;
    end else if (clear) begin
      p1_read <= 1'b0;
      p1_first <= 1'b0;
      p1_last <= 1'b0;
      p2_read <= 1'b0;
      p2_first <= 1'b0;
      p2_last <= 1'b0;
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
    end else begin
      p1_read <= rd_read;
      p1_first <= rd_first;
      p1_last <= rd_last;
      p1_bank <= rd_bank;
      p1_shift <= rd_shift;
      p2_read <= p1_read;
      p2_first <= p1_first;
      p2_last <= p1_last;
      p2_bank <= p1_bank;
      p2_shift <= p1_shift;
      bc_valid <= p2_read;
      bc_first <= p2_first;
      bc_last <= p2_last;
      bc_shift <= p2_shift;
      // Held between words so the lane inputs do not toggle on empty cycles.
      if (p2_read) begin
        bc_period <= p2_word[14:13];
        bc_bin <= p2_word[12:0];
      end
    end
  end

  // MARKERS IN THE LANES (S3 TO S6)
  reg s3_first;
  reg s4_first;
  reg s3_last;
  reg s4_last;
  reg s5_last;
  reg s6_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_first <= 1'b0;
      s4_first <= 1'b0;
      s3_last <= 1'b0;
      s4_last <= 1'b0;
      s5_last <= 1'b0;
      s6_last <= 1'b0;
    end else if (clear) begin
      s3_first <= 1'b0;
      s4_first <= 1'b0;
      s3_last <= 1'b0;
      s4_last <= 1'b0;
      s5_last <= 1'b0;
      s6_last <= 1'b0;
    end else begin
      s3_first <= bc_first;
      s4_first <= s3_first;
      s3_last <= bc_last;
      s4_last <= s3_last;
      s5_last <= s4_last;
      s6_last <= s5_last;
    end
  end

  // The shadow phase sets are free once the running pass's first cycle is in S4,
  // the shadow table once it is in S5.
  wire phase_locked = rd_first || p1_first || p2_first || bc_first || s3_first;
  wire table_locked = phase_locked || s4_first;

  // PHASE GENERATOR
  lrp_phase_gen #(.LANES(LANES)) u_phase_gen (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .start          (prep_start),
    .start_base     (prep_base),
    .start_step     (prep_step),
    .start_shift    (prep_shift),
    .start_advance  (prep_advance),
    .cfg_period0    (cfg_period0),
    .cfg_period1    (cfg_period1),
    .cfg_period2    (cfg_period2),
    .cfg_period3    (cfg_period3),
    .write_allow    (!phase_locked),
    .consume        (pass_start),
    .ready          (phase_ready),
    .ph_write       (ph_write),
    .ph_pair        (ph_pair),
    .ph_even        (ph_even),
    .ph_odd         (ph_odd),
    .ph_even_enable (ph_even_enable),
    .ph_odd_enable  (ph_odd_enable)
  );

  // WEIGHT TABLE
  wire        loader_request;
  wire [7:0]  loader_address;
  wire        loader_grant;
  wire        loader_valid;
  wire        host_wrote;
  wire [15:0] loader_data;
  wire        weight_enable;
  wire        weight_write;
  wire [7:0]  weight_address;
  wire [15:0] weight_write_data;
  wire [15:0] weight_read_data;

  lrp_table_loader u_table_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .weight_rst_n (weight_rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .start        (prep_start),
    .start_index  (prep_table),
    .start_flat   (prep_flat),
    .write_allow  (!table_locked),
    .consume      (pass_start),
    .invalidate   (host_wrote),
    .ready        (table_ready),
    .read_request (loader_request),
    .read_address (loader_address),
    .read_grant   (loader_grant),
    .read_valid   (loader_valid),
    .read_data    (loader_data),
    .wt_write     (wt_write),
    .wt_all       (wt_all),
    .wt_entry     (wt_entry),
    .wt_data      (wt_data)
  );

  lrp_weight_arbiter u_weight_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .weight_rst_n    (weight_rst_n),
    .scan_en         (scan_en),
    .clear           (clear),
    .host_request    (host_wt_request),
    .host_write      (host_wt_write),
    .host_address    (host_wt_address),
    .host_write_data (host_wt_write_data),
    .host_done       (host_wt_done),
    .host_read_data  (host_wt_read_data),
    .loader_request  (loader_request),
    .loader_address  (loader_address),
    .loader_grant    (loader_grant),
    .loader_valid    (loader_valid),
    .host_wrote      (host_wrote),
    .loader_data     (loader_data),
    .sram_enable     (weight_enable),
    .sram_write      (weight_write),
    .sram_address    (weight_address),
    .sram_write_data (weight_write_data),
    .sram_read_data  (weight_read_data)
  );

  lrp_sram_weight u_weight (
    .clk        (clk),
    .enable     (weight_enable),
    .write      (weight_write),
    .address    (weight_address),
    .write_data (weight_write_data),
    .read_data  (weight_read_data)
  );

  // SCORE DRAIN
  wire                 score_write;
  wire                 score_buffer;
  wire [8:0]           score_address;
  wire [SCORE_BITS-1:0] score_even;
  wire [SCORE_BITS-1:0] score_odd;
  wire                 refine_valid;
  wire [PAIR_BITS-1:0] refine_pair;
  wire [1:0]           refine_pass;
  wire signed [17:0]   refine_base;
  wire [6:0]           refine_step;

  lrp_drain #(
    .LANES (LANES),
    .WORDS (WORDS)
  ) u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (clear),
    .trigger       (s6_last),
    .pass_fine     (tail_fine),
    .pass_buffer   (tail_buffer),
    .pass_word     (tail_word),
    .pass_job_end  (tail_job_end),
    .pass_bank     (tail_bank),
    .pass_fine_id  (tail_fine_id),
    .pass_base     (tail_base),
    .pass_step     (tail_step),
    .sc_pair       (sc_pair),
    .sc_even       (sc_even),
    .sc_odd        (sc_odd),
    .score_write   (score_write),
    .score_buffer  (score_buffer),
    .score_address (score_address),
    .score_even    (score_even),
    .score_odd     (score_odd),
    .refine_valid  (refine_valid),
    .refine_pair   (refine_pair),
    .refine_pass   (refine_pass),
    .refine_base   (refine_base),
    .refine_step   (refine_step),
    .coarse_done   (coarse_done),
    .coarse_bank   (coarse_bank)
  );

  // SCORE BANKS
  wire        peak_read;
  wire [8:0]  peak_address;
  wire        peak_buffer;
  wire [127:0] score_read_data;
  reg  [4*SCORE_BITS-1:0] score_held;   // S1, the score bits of each bank

  generate
    for (i = 0; i < 4; i = i + 1) begin : score_bank
      // Bank 2 * buffer holds even candidates, bank 2 * buffer + 1 odd ones.
      wire drain_access = score_write && (score_buffer == i / 2);
      wire peak_access = peak_read && (peak_buffer == i / 2);

      lrp_sram_score u_bank (
        .clk        (clk),
        .enable     (drain_access || peak_access),
        .write      (drain_access),
        .address    (drain_access ? score_address : peak_address),
        .write_data ({{(32 - SCORE_BITS){1'b0}}, (i % 2 == 0) ? score_even : score_odd}),
        .read_data  (score_read_data[i * 32 +: 32])
      );
    end
  endgenerate

  // Both banks of a buffer are read together, so they share one gate.
  reg [1:0] score_read;         // peak search read of each buffer, one cycle late

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_read <= 2'd0;
    end else begin
      score_read <= {peak_read && peak_buffer, peak_read && !peak_buffer};
    end
  end

  generate
    for (i = 0; i < 2; i = i + 1) begin : score_hold
      wire score_held_load = score_read[i];
      wire score_held_clk;

      lrp_clock_gate u_score_held_gate (
        .clk         (clk),
        .enable      (score_held_load),
        .test_enable (scan_en),
        .gated_clk   (score_held_clk)
      );

      always @(posedge score_held_clk or negedge rst_n) begin
        if (!rst_n) begin
          score_held[i * 2 * SCORE_BITS +: 2 * SCORE_BITS] <= '0;
        end else begin
          score_held[i * 2 * SCORE_BITS +: 2 * SCORE_BITS] <= {score_read_data[i * 64 + 32 +: SCORE_BITS], score_read_data[i * 64 +: SCORE_BITS]};
        end
      end
    end
  endgenerate

  // PEAK SEARCH
  lrp_peak_finder #(
    .WORDS (WORDS)
  ) u_peak_finder (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .start        (peak_start),
    .start_buffer (peak_start_buffer),
    .cfg_sep      (cfg_sep),
    .read_enable  (peak_read),
    .read_address (peak_address),
    .buffer       (peak_buffer),
    .even_score   (score_held[peak_buffer * 2 * SCORE_BITS +: SCORE_BITS]),
    .odd_score    (score_held[peak_buffer * 2 * SCORE_BITS + SCORE_BITS +: SCORE_BITS]),
    .done         (peak_done),
    .first        (peak_first),
    .second       (peak_second)
  );

  // FINE PASS WINNERS
  lrp_refine #(
    .LANES (LANES),
    .WORDS (WORDS)
  ) u_refine (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (refine_valid),
    .in_pair   (refine_pair),
    .in_even   (score_even),
    .in_odd    (score_odd),
    .in_pass   (refine_pass),
    .in_base   (refine_base),
    .in_step   (refine_step),
    .done      (refine_done),
    .done_pass (refine_done_pass),
    .range_a1  (range_a1),
    .range_b1  (range_b1),
    .range_a2  (range_a2),
    .score_a2  (score_a2),
    .range_b2  (range_b2),
    .score_b2  (score_b2)
  );

endmodule
