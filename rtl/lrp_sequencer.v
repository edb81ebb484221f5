// Pass sequencer: bank roles, job order, pass schedule, timestamp reads and result records.
module lrp_sequencer #(
  parameter LANES = 20,
  parameter WORDS = 512
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               clear,
  // INGEST
  output wire [3:0]         bank_free,
  input  wire               ing_claim,
  input  wire [1:0]         ing_bank,
  input  wire               ing_close,
  input  wire [$clog2(WORDS):0] ing_word_count,
  input  wire [15:0]        ing_pixel_number,
  input  wire [15:0]        ing_background,
  input  wire [3:0]         ing_table_index,
  input  wire               ing_cap_overflow,
  // NEXT PASS PREPARATION
  output reg                prep_start,
  output reg  signed [17:0] prep_base,
  output reg  [6:0]         prep_step,
  output reg  [1:0]         prep_shift,
  output reg                prep_advance,
  output reg  [3:0]         prep_table,
  output reg                prep_flat,
  input  wire               phase_ready,
  input  wire               table_ready,
  output wire               pass_start,
  // TIMESTAMP READS (S0)
  output wire               rd_read,
  output reg  [1:0]         rd_bank,
  output wire [$clog2(WORDS)-1:0] rd_address,
  output wire               rd_first,
  output wire               rd_last,
  output reg  [1:0]         rd_shift,
  // PASS ENDING, HELD FOR THE DRAIN
  output reg                tail_fine,
  output reg                tail_buffer,
  output reg  [9:0]         tail_word,
  output reg                tail_job_end,
  output reg  [1:0]         tail_bank,
  output reg  [1:0]         tail_fine_id,
  output reg  signed [17:0] tail_base,
  output reg  [6:0]         tail_step,
  input  wire               coarse_done,
  input  wire [1:0]         coarse_bank,
  // PEAK SEARCH
  output reg                peak_start,
  output reg                peak_buffer,
  input  wire               peak_done,
  input  wire [9:0]         peak_first,
  input  wire [9:0]         peak_second,
  // FINE PASS WINNERS
  input  wire               refine_done,
  input  wire [1:0]         refine_pass,
  input  wire [15:0]        range_a1,
  input  wire [15:0]        range_b1,
  input  wire [15:0]        range_a2,
  input  wire [15+$clog2(WORDS):0] score_a2,
  input  wire [15:0]        range_b2,
  input  wire [15+$clog2(WORDS):0] score_b2,
  // RESULT RECORD
  output reg                rec_valid,
  input  wire               rec_ready,
  output reg  [15:0]        rec_pixel_number,
  output reg  [15:0]        rec_range_a,
  output reg  [15+$clog2(WORDS):0] rec_score_a,
  output reg  [15:0]        rec_range_b,
  output reg  [15+$clog2(WORDS):0] rec_score_b,
  output reg  [15:0]        rec_background,
  output reg  [15:0]        rec_flags,
  output wire               busy
);

  localparam PAIRS = LANES / 2;
  localparam WORD_BITS = $clog2(WORDS);
  localparam COUNT_BITS = WORD_BITS + 1;
  localparam COARSE_PASSES = (1024 + LANES - 1) / LANES;
  localparam FINE_STEP = (128 + LANES - 1) / LANES;
  // Shortest pass. The previous pass's drain (PAIRS cycles) must be over before
  // this pass's last cycle reaches S7, and the previous pass's description is
  // held for 7 cycles after its last read until the drain takes it.
  localparam MIN_PASS = (PAIRS > 8) ? PAIRS : 8;

  localparam FREE = 3'd0;
  localparam INGEST = 3'd1;
  localparam WAITING = 3'd2;
  localparam COARSE = 3'd3;
  localparam SCORED = 3'd4;
  localparam SEARCH = 3'd5;
  localparam PEAKED = 3'd6;
  localparam FINE = 3'd7;

  integer b;
  integer k;

  // BANK TABLE
  reg [11:0] bank_state;
  reg [4*COUNT_BITS-1:0] bank_words;
  reg [63:0] bank_pixel;
  reg [63:0] bank_background;
  reg [15:0] bank_table;
  reg [3:0]  bank_overflow;
  reg [3:0]  bank_buffer;
  reg [39:0] bank_first;
  reg [39:0] bank_second;

  reg [1:0]  claim_pointer;
  reg [1:0]  coarse_pointer;
  reg [1:0]  peak_pointer;
  reg [1:0]  fine_pointer;
  reg        next_buffer;

  wire [2:0] claim_state = bank_state[claim_pointer * 3 +: 3];
  wire [2:0] coarse_state = bank_state[coarse_pointer * 3 +: 3];
  wire [2:0] peak_state = bank_state[peak_pointer * 3 +: 3];
  wire [2:0] fine_state = bank_state[fine_pointer * 3 +: 3];
  wire       coarse_empty = (bank_words[coarse_pointer * COUNT_BITS +: COUNT_BITS] == '0);
  wire       peak_empty = (bank_words[peak_pointer * COUNT_BITS +: COUNT_BITS] == '0);
  wire       fine_empty = (bank_words[fine_pointer * COUNT_BITS +: COUNT_BITS] == '0);

  // Banks are claimed in turn, so pixels keep their order through every stage.
  wire [3:0] claim_onehot = 4'b0001 << claim_pointer;
  wire [3:0] claim_now = ing_claim ? (4'b0001 << ing_bank) : 4'b0000;

  assign bank_free = ((claim_state == FREE) ? claim_onehot : 4'b0000) & ~claim_now;

  // A score buffer is held from the start of the coarse passes to the end of the search.
  reg [2:0] buffers_held;

  always @(*) begin
    buffers_held = 3'd0;
    for (k = 0; k < 4; k = k + 1) begin
      if (bank_words[k * COUNT_BITS +: COUNT_BITS] != '0) begin
        if (bank_state[k * 3 +: 3] == COARSE || bank_state[k * 3 +: 3] == SCORED || bank_state[k * 3 +: 3] == SEARCH) begin
          buffers_held = buffers_held + 3'd1;
        end
      end
    end
  end

  // JOB CHOICE
  reg        job_active;
  reg        job_fine;
  reg [1:0]  job_bank;
  reg [6:0]  job_pass;
  reg [15:0] job_base;
  reg [9:0]  job_word;
  reg        last_job_fine;
  reg        fine_busy;
  reg [1:0]  fine_bank;
  reg        fine_is_empty;
  reg        done_a1;
  reg        done_b1;
  reg        done_b2;
  reg        peak_busy;
  reg [1:0]  peak_bank;
  reg        prep_valid;

  wire choose = !job_active && !prep_valid;
  wire coarse_ready = (coarse_state == WAITING) && !coarse_empty && (buffers_held < 3'd2);
  wire fine_ready = (fine_state == PEAKED) && !fine_empty && !fine_busy;

  // Coarse and fine jobs alternate while both have work: the coarse passes of
  // one pixel hide the peak search of the one before, whose fine passes follow.
  wire take_fine = choose && fine_ready && (!last_job_fine || !coarse_ready);
  wire take_coarse = choose && coarse_ready && !take_fine;

  // Empty pixels move through the stages in order without a pass or a search.
  wire skip_coarse = (coarse_state == WAITING) && coarse_empty;
  wire skip_peak = (peak_state == SCORED) && peak_empty;
  wire skip_fine = (fine_state == PEAKED) && fine_empty && !fine_busy;
  wire begin_search = (peak_state == SCORED) && !peak_empty && !peak_busy;

  wire record_load = fine_busy && (fine_is_empty || done_b2) && !rec_valid;

  // PASS READS
  reg        rd_active;
  reg [WORD_BITS:0] rd_count;
  reg [WORD_BITS:0] rd_words;
  reg [WORD_BITS:0] rd_end;

  assign rd_first = rd_active && (rd_count == '0);
  assign rd_last = rd_active && (rd_count == rd_end);
  assign rd_read = rd_active && (rd_count < rd_words);
  assign rd_address = rd_count[WORD_BITS-1:0];

  // PREPARED PASS
  reg        prep_fine;
  reg [1:0]  prep_bank;
  reg [WORD_BITS:0] prep_words;
  reg [WORD_BITS:0] prep_end;
  reg        prep_job_end;
  reg        prep_buffer;
  reg [1:0]  prep_fine_id;
  reg [9:0]  prep_word;

  assign pass_start = prep_valid && phase_ready && table_ready && (!rd_active || rd_last);

  // PASS RUNNING
  reg               run_fine;
  reg [1:0]         run_bank;
  reg               run_buffer;
  reg [9:0]         run_word;
  reg               run_job_end;
  reg [1:0]         run_fine_id;
  reg signed [17:0] run_base;
  reg [6:0]         run_step;

  // NEXT PASS OF THE JOB
  wire [WORD_BITS:0] job_words = bank_words[job_bank * COUNT_BITS +: COUNT_BITS];
  wire [WORD_BITS:0] job_length = (job_words < MIN_PASS) ? MIN_PASS[WORD_BITS:0] : job_words;
  wire [9:0]         job_first = bank_first[job_bank * 10 +: 10];
  wire [9:0]         job_second = bank_second[job_bank * 10 +: 10];
  wire               job_last = job_fine ? (job_pass == 7'd3) : (job_pass == COARSE_PASSES - 1);
  wire               fine_known = (job_pass == 7'd0) || (job_pass == 7'd1) || (job_pass == 7'd2 && done_a1) || (job_pass == 7'd3 && done_b1);
  wire               describe = job_active && !prep_valid && (!job_fine || fine_known);
  wire signed [17:0] peak_range = $signed({2'b00, (job_pass == 7'd0) ? job_first : job_second, 6'd0});
  wire signed [17:0] fine_base1 = peak_range - FINE_STEP * PAIRS;
  wire signed [17:0] fine_base2 = $signed({2'b00, (job_pass == 7'd2) ? range_a1 : range_b1}) - PAIRS;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state <= 12'd0;
      bank_buffer <= 4'd0;
      claim_pointer <= 2'd0;
      coarse_pointer <= 2'd0;
      peak_pointer <= 2'd0;
      fine_pointer <= 2'd0;
      next_buffer <= 1'b0;
      job_active <= 1'b0;
      job_fine <= 1'b0;
      job_bank <= 2'd0;
      last_job_fine <= 1'b0;
      fine_busy <= 1'b0;
      fine_bank <= 2'd0;
      fine_is_empty <= 1'b0;
      done_a1 <= 1'b0;
      done_b1 <= 1'b0;
      done_b2 <= 1'b0;
      peak_busy <= 1'b0;
      peak_bank <= 2'd0;
      peak_start <= 1'b0;
      peak_buffer <= 1'b0;
      prep_valid <= 1'b0;
      prep_start <= 1'b0;
      rd_active <= 1'b0;
      rd_count <= '0;
      rec_valid <= 1'b0;
    end else if (clear) begin
      bank_state <= 12'd0;
      claim_pointer <= 2'd0;
      coarse_pointer <= 2'd0;
      peak_pointer <= 2'd0;
      fine_pointer <= 2'd0;
      next_buffer <= 1'b0;
      job_active <= 1'b0;
      last_job_fine <= 1'b0;
      fine_busy <= 1'b0;
      peak_busy <= 1'b0;
      peak_start <= 1'b0;
      prep_valid <= 1'b0;
      prep_start <= 1'b0;
      rd_active <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      peak_start <= 1'b0;
      prep_start <= 1'b0;

      // BANK ROLES
      for (b = 0; b < 4; b = b + 1) begin
        case (bank_state[b * 3 +: 3])
          FREE: begin
            if (ing_claim && ing_bank == b) begin
              bank_state[b * 3 +: 3] <= INGEST;
            end
          end
          INGEST: begin
            // Only one bank ingests at a time, so the close needs no bank number and ing_bank may
            // name a bank claimed in the same cycle.
            if (ing_close) begin
              bank_state[b * 3 +: 3] <= WAITING;
            end
          end
          WAITING: begin
            if (coarse_pointer == b && (take_coarse || skip_coarse)) begin
              bank_state[b * 3 +: 3] <= skip_coarse ? SCORED : COARSE;
              bank_buffer[b] <= next_buffer;
            end
          end
          COARSE: begin
            if (coarse_done && coarse_bank == b) begin
              bank_state[b * 3 +: 3] <= SCORED;
            end
          end
          SCORED: begin
            if (peak_pointer == b && (begin_search || skip_peak)) begin
              bank_state[b * 3 +: 3] <= skip_peak ? PEAKED : SEARCH;
            end
          end
          SEARCH: begin
            if (peak_done && peak_bank == b) begin
              bank_state[b * 3 +: 3] <= PEAKED;
            end
          end
          PEAKED: begin
            if (fine_pointer == b && (take_fine || skip_fine)) begin
              bank_state[b * 3 +: 3] <= FINE;
            end
          end
          default: begin
            if (record_load && fine_bank == b) begin
              bank_state[b * 3 +: 3] <= FREE;
            end
          end
        endcase
      end

      if (ing_claim) begin
        claim_pointer <= ing_bank + 2'd1;
      end

      // STAGE POINTERS
      if (take_coarse || skip_coarse) begin
        coarse_pointer <= coarse_pointer + 2'd1;
      end
      if (take_coarse) begin
        next_buffer <= ~next_buffer;
      end

      if (begin_search || skip_peak) begin
        peak_pointer <= peak_pointer + 2'd1;
      end
      if (begin_search) begin
        peak_busy <= 1'b1;
        peak_bank <= peak_pointer;
        peak_start <= 1'b1;
        peak_buffer <= bank_buffer[peak_pointer];
      end
      if (peak_done) begin
        peak_busy <= 1'b0;
      end

      if (take_fine || skip_fine) begin
        fine_pointer <= fine_pointer + 2'd1;
        fine_busy <= 1'b1;
        fine_bank <= fine_pointer;
        fine_is_empty <= skip_fine;
        done_a1 <= 1'b0;
        done_b1 <= 1'b0;
        done_b2 <= 1'b0;
      end

      if (refine_done) begin
        case (refine_pass)
          2'd0: done_a1 <= 1'b1;
          2'd1: done_b1 <= 1'b1;
          2'd3: done_b2 <= 1'b1;
          default: ;
        endcase
      end

      // JOBS
      if (take_coarse) begin
        job_active <= 1'b1;
        job_fine <= 1'b0;
        job_bank <= coarse_pointer;
        last_job_fine <= 1'b0;
      end else if (take_fine) begin
        job_active <= 1'b1;
        job_fine <= 1'b1;
        job_bank <= fine_pointer;
        last_job_fine <= 1'b1;
      end else if (describe) begin
        prep_valid <= 1'b1;
        prep_start <= 1'b1;
        if (job_last) begin
          job_active <= 1'b0;
        end
      end

      // PASS START AND READS
      if (pass_start) begin
        prep_valid <= 1'b0;
        rd_active <= 1'b1;
        rd_count <= '0;
      end else if (rd_last) begin
        rd_active <= 1'b0;
      end else if (rd_active) begin
        rd_count <= rd_count + 1'b1;
      end

      // RECORD
      if (rec_valid && rec_ready) begin
        rec_valid <= 1'b0;
      end
      if (record_load) begin
        rec_valid <= 1'b1;
        fine_busy <= 1'b0;
      end
    end
  end

  // GATED BANK TABLE
  // One gate for each bank's pixel summary, loaded at its close, and one for its two peaks.
  genvar i;

  generate
    for (i = 0; i < 4; i = i + 1) begin : bank_entry
      wire ingest_load = ing_close && (bank_state[i * 3 +: 3] == INGEST) && !clear;
      wire search_load = peak_done && (peak_bank == i) && (bank_state[i * 3 +: 3] == SEARCH) && !clear;
      wire ingest_clk;
      wire search_clk;

      lrp_clock_gate u_ingest_gate (
        .clk         (clk),
        .enable      (ingest_load),
        .test_enable (scan_en),
        .gated_clk   (ingest_clk)
      );

      lrp_clock_gate u_search_gate (
        .clk         (clk),
        .enable      (search_load),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
      );

      always @(posedge ingest_clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_words[i * COUNT_BITS +: COUNT_BITS] <= '0;
          bank_pixel[i * 16 +: 16] <= 16'd0;
          bank_background[i * 16 +: 16] <= 16'd0;
          bank_table[i * 4 +: 4] <= 4'd0;
          bank_overflow[i] <= 1'b0;
        end else begin
          bank_words[i * COUNT_BITS +: COUNT_BITS] <= ing_word_count;
          bank_pixel[i * 16 +: 16] <= ing_pixel_number;
          bank_background[i * 16 +: 16] <= ing_background;
          bank_table[i * 4 +: 4] <= ing_table_index;
          bank_overflow[i] <= ing_cap_overflow;
        end
      end

      always @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_first[i * 10 +: 10] <= 10'd0;
          bank_second[i * 10 +: 10] <= 10'd0;
        end else begin
          bank_first[i * 10 +: 10] <= peak_first;
          bank_second[i * 10 +: 10] <= peak_second;
        end
      end
    end
  endgenerate

  // GATED JOB COUNTERS
  // take_coarse and take_fine need an idle job and describe a running one, so they never meet.
  wire job_pass_load = (take_coarse || take_fine || describe) && !clear;
  wire job_offset_load = (take_coarse || describe) && !clear;
  wire job_pass_clk;
  wire job_offset_clk;

  lrp_clock_gate u_job_pass_gate (
    .clk         (clk),
    .enable      (job_pass_load),
    .test_enable (scan_en),
    .gated_clk   (job_pass_clk)
  );

  lrp_clock_gate u_job_offset_gate (
    .clk         (clk),
    .enable      (job_offset_load),
    .test_enable (scan_en),
    .gated_clk   (job_offset_clk)
  );

  always @(posedge job_pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_pass <= 7'd0;
    end else if (take_coarse || take_fine) begin
      job_pass <= 7'd0;
    end else begin
      job_pass <= job_pass + 7'd1;
    end
  end

  always @(posedge job_offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_base <= 16'd0;
      job_word <= 10'd0;
    end else if (take_coarse) begin
      job_base <= 16'd0;
      job_word <= 10'd0;
    end else begin
      job_base <= job_base + 64 * LANES;
      job_word <= job_word + PAIRS;
    end
  end

  // GATED PASS DESCRIPTIONS
  wire prep_load = describe && !clear;
  wire run_load = pass_start && !clear;
  wire tail_load = rd_last && !clear;
  wire prep_clk;
  wire run_clk;
  wire tail_clk;

  lrp_clock_gate u_prep_gate (
    .clk         (clk),
    .enable      (prep_load),
    .test_enable (scan_en),
    .gated_clk   (prep_clk)
  );

  lrp_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_load),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  lrp_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always @(posedge prep_clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_fine <= 1'b0;
      prep_bank <= 2'd0;
      prep_words <= '0;
      prep_end <= '0;
      prep_job_end <= 1'b0;
      prep_buffer <= 1'b0;
      prep_fine_id <= 2'd0;
      prep_word <= 10'd0;
      prep_base <= 18'sd0;
      prep_step <= 7'd0;
      prep_shift <= 2'd0;
      prep_advance <= 1'b0;
      prep_table <= 4'd0;
      prep_flat <= 1'b0;
    end else begin
      prep_fine <= job_fine;
      prep_bank <= job_bank;
      prep_words <= job_words;
      prep_end <= job_length - 1'b1;
      prep_job_end <= job_last;
      prep_buffer <= bank_buffer[job_bank];
      prep_word <= job_word;
      prep_fine_id <= job_pass[1:0];
      prep_table <= bank_table[job_bank * 4 +: 4];
      prep_flat <= !job_fine;
      prep_advance <= !job_fine && (job_pass != 7'd0);
      if (!job_fine) begin
        prep_base <= $signed({2'b00, job_base});
        prep_step <= 7'd64;
        prep_shift <= 2'd2;
      end else if (job_pass < 7'd2) begin
        prep_base <= fine_base1;
        prep_step <= FINE_STEP;
        prep_shift <= 2'd1;
      end else begin
        prep_base <= fine_base2;
        prep_step <= 7'd1;
        prep_shift <= 2'd0;
      end
    end
  end

  always @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_words <= '0;
      rd_end <= '0;
      rd_bank <= 2'd0;
      rd_shift <= 2'd0;
      run_fine <= 1'b0;
      run_bank <= 2'd0;
      run_buffer <= 1'b0;
      run_word <= 10'd0;
      run_job_end <= 1'b0;
      run_fine_id <= 2'd0;
      run_base <= 18'sd0;
      run_step <= 7'd0;
    end else begin
      rd_words <= prep_words;
      rd_end <= prep_end;
      rd_bank <= prep_bank;
      rd_shift <= prep_shift;
      run_fine <= prep_fine;
      run_bank <= prep_bank;
      run_buffer <= prep_buffer;
      run_word <= prep_word;
      run_job_end <= prep_job_end;
      run_fine_id <= prep_fine_id;
      run_base <= prep_base;
      run_step <= prep_step;
    end
  end

  always @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_fine <= 1'b0;
      tail_buffer <= 1'b0;
      tail_word <= 10'd0;
      tail_job_end <= 1'b0;
      tail_bank <= 2'd0;
      tail_fine_id <= 2'd0;
      tail_base <= 18'sd0;
      tail_step <= 7'd0;
    end else begin
      tail_fine <= run_fine;
      tail_buffer <= run_buffer;
      tail_word <= run_word;
      tail_job_end <= run_job_end;
      tail_bank <= run_bank;
      tail_fine_id <= run_fine_id;
      tail_base <= run_base;
      tail_step <= run_step;
    end
  end

  // GATED RESULT RECORD
  wire result_load = record_load && !clear;
  wire result_clk;

  // With 1,024 words the count takes 11 bits and the empty bit gives way, since an empty pixel
  // then shows as a count of 0.
  wire [15:0] result_flags;

  generate
    if (COUNT_BITS > 10) begin : flags_long_count
      assign result_flags = {bank_overflow[fine_bank], bank_table[fine_bank * 4 +: 4], bank_words[fine_bank * COUNT_BITS +: COUNT_BITS]};
    end else begin : flags_empty_bit
      assign result_flags = {fine_is_empty, bank_overflow[fine_bank], bank_table[fine_bank * 4 +: 4], bank_words[fine_bank * COUNT_BITS +: COUNT_BITS]};
    end
  endgenerate

  lrp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_pixel_number <= 16'd0;
      rec_range_a <= 16'd0;
      rec_score_a <= '0;
      rec_range_b <= 16'd0;
      rec_score_b <= '0;
      rec_background <= 16'd0;
      rec_flags <= 16'd0;
    end else begin
      rec_pixel_number <= bank_pixel[fine_bank * 16 +: 16];
      rec_background <= bank_background[fine_bank * 16 +: 16];
      rec_flags <= result_flags;
      rec_range_a <= fine_is_empty ? 16'd0 : range_a2;
      rec_score_a <= fine_is_empty ? '0 : score_a2;
      rec_range_b <= fine_is_empty ? 16'd0 : range_b2;
      rec_score_b <= fine_is_empty ? '0 : score_b2;
    end
  end

  assign busy = (bank_state != 12'd0) || rec_valid;

endmodule
