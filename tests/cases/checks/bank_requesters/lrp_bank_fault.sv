// One fault a run, chosen by +fault=NAME. Each is forced from a falling edge of the clock, so the
// rising edges that follow see it.

module lrp_bank_fault (
  input wire       clk,
  input wire       rd_read,
  input wire [1:0] rd_bank,
  input wire       score_write,
  input wire       score_buffer
);

  string    fault;
  reg [1:0] bank;
  reg       buffer;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";

    // INGEST WRITE INTO THE BANK A PASS READS
    if (fault == "timestamp") begin
      do
        @(negedge clk);
      while (rd_read !== 1'b1);
      bank = rd_bank;
      force lrp_engine.ing_bank = bank;
      force lrp_engine.ing_write = 1'b1;
      @(negedge clk);
      release lrp_engine.ing_bank;
      release lrp_engine.ing_write;
    end

    // PEAK READ OF THE BUFFER THE DRAIN WRITES
    if (fault == "score") begin
      do
        @(negedge clk);
      while (score_write !== 1'b1);
      buffer = score_buffer;
      force lrp_engine.peak_buffer = buffer;
      force lrp_engine.peak_read = 1'b1;
      @(negedge clk);
      release lrp_engine.peak_buffer;
      release lrp_engine.peak_read;
    end
  end

endmodule

module lrp_weight_fault (
  input wire       clk,
  input wire       rst_n,
  input wire       host_request,
  input wire       sram_enable,
  input wire       sram_write,
  input wire [7:0] loader_address
);

  string fault;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";

    // LOADER GRANT BESIDE A HOST WRITE
    if (fault == "weight_shared") begin
      do
        @(negedge clk);
      while (sram_write !== 1'b1);
      force lrp_weight_arbiter.loader_grant = 1'b1;
      @(negedge clk);
      release lrp_weight_arbiter.loader_grant;
    end

    // SRAM ACCESS WITH NO REQUEST
    if (fault == "weight_unrequested") begin
      do
        @(negedge clk);
      while (rst_n !== 1'b1 || sram_enable !== 1'b0);
      force lrp_weight_arbiter.sram_enable = 1'b1;
      @(negedge clk);
      release lrp_weight_arbiter.sram_enable;
    end

    // LOADER HOLDS THE SRAM FOR TWO CYCLES WHILE A HOST ACCESS WAITS
    if (fault == "weight_starved") begin
      do
        @(negedge clk);
      while (host_request !== 1'b1);
      @(negedge clk);
      force lrp_weight_arbiter.loader_grant = 1'b1;
      force lrp_weight_arbiter.sram_enable = 1'b1;
      force lrp_weight_arbiter.sram_write = 1'b0;
      force lrp_weight_arbiter.sram_address = loader_address;
      repeat (2)
        @(negedge clk);
      release lrp_weight_arbiter.loader_grant;
      release lrp_weight_arbiter.sram_enable;
      release lrp_weight_arbiter.sram_write;
      release lrp_weight_arbiter.sram_address;
    end

    // HOST AHEAD OF THE LOADER IN THE FIRST CYCLE OF ITS REQUEST
    if (fault == "weight_host_first") begin
      force lrp_weight_arbiter.host_grant = lrp_weight_arbiter.pending;
    end
  end

endmodule

bind lrp_engine lrp_bank_fault u_bank_fault (
  .clk          (clk),
  .rd_read      (rd_read),
  .rd_bank      (rd_bank),
  .score_write  (score_write),
  .score_buffer (score_buffer)
);

bind lrp_weight_arbiter lrp_weight_fault u_weight_fault (
  .clk            (clk),
  .rst_n          (rst_n),
  .host_request   (host_request),
  .sram_enable    (sram_enable),
  .sram_write     (sram_write),
  .loader_address (loader_address)
);
