// ------------------------------------------------------------------
// ENGINE BANKS
// ------------------------------------------------------------------

// One requester a cycle on each timestamp bank and each score bank.
module lrp_bank_requesters (
  input wire       clk,
  input wire       rst_n,
  input wire       ing_write,
  input wire [1:0] ing_bank,
  input wire [8:0] ing_address,
  input wire       rd_read,
  input wire [1:0] rd_bank,
  input wire [8:0] rd_address,
  input wire       score_write,
  input wire       score_buffer,
  input wire [8:0] score_address,
  input wire       peak_read,
  input wire       peak_buffer,
  input wire [8:0] peak_address
);

  // Judged only while the reset is known to be released, so unknown start values in a four-state
  // run are not taken for a request.
  wire active = (rst_n === 1'b1);

  genvar i;

  // TIMESTAMP BANKS
  for (i = 0; i < 4; i++) begin : timestamp_bank
    wire ingest_access = ing_write && (ing_bank == i);
    wire pass_access = rd_read && (rd_bank == i);

    one_requester: assert property (@(posedge clk) disable iff (!active) !(ingest_access && pass_access))
      else $error("two requesters on timestamp bank %0d: ingest write to word %0d and pass read of word %0d",
                  i, $sampled(ing_address), $sampled(rd_address));
  end

  // SCORE BANKS
  // Bank i belongs to buffer i / 2.
  for (i = 0; i < 4; i++) begin : score_bank
    wire drain_access = score_write && (score_buffer == i / 2);
    wire peak_access = peak_read && (peak_buffer == i / 2);

    one_requester: assert property (@(posedge clk) disable iff (!active) !(drain_access && peak_access))
      else $error("two requesters on score bank %0d: drain write to word %0d and peak read of word %0d",
                  i, $sampled(score_address), $sampled(peak_address));
  end

endmodule

// ------------------------------------------------------------------
// WEIGHT SRAM
// ------------------------------------------------------------------

// A cycle granted to the loader must be the loader's read at its own address, so neither a host
// write nor a host address can share it. Every other SRAM cycle is the host's: it must answer a
// waiting host request, and the loader may take at most one cycle ahead of that request. In the
// first cycle that a host request waits, a loader request wins (interface specification, Shared
// resources).
module lrp_weight_requesters (
  input wire       clk,
  input wire       rst_n,
  input wire       host_request,
  input wire       loader_request,
  input wire       loader_grant,
  input wire [7:0] loader_address,
  input wire       sram_enable,
  input wire       sram_write,
  input wire [7:0] sram_address
);

  wire active = (rst_n === 1'b1);
  wire host_cycle = sram_enable && !loader_grant;

  loader_alone: assert property (@(posedge clk) disable iff (!active)
                                 loader_grant |-> sram_enable && !sram_write && sram_address == loader_address)
    else $error("two requesters on the weight SRAM: loader read of %0d granted with write %b at address %0d",
                $sampled(loader_address), $sampled(sram_write), $sampled(sram_address));

  // HOST REQUEST
  // The arbiter registers a request before it can win, so a request waits from the next cycle on.
  reg host_waiting;
  reg loader_passed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_waiting <= 1'b0;
      loader_passed <= 1'b0;
    end else begin
      if (active && host_cycle && !host_waiting)
        $error("weight SRAM cycle at address %0d given to a host requester with no request waiting", sram_address);
      if (active && host_waiting && loader_grant && loader_passed)
        $error("host requester on the weight SRAM passed by the loader twice");
      if (active && host_waiting && !loader_passed && loader_request && !loader_grant)
        $error("host requester on the weight SRAM went ahead of a loader request in the same cycle");

      if (host_request)
        host_waiting <= 1'b1;
      else if (host_cycle)
        host_waiting <= 1'b0;
      loader_passed <= host_waiting && loader_grant;
    end
  end

endmodule

bind lrp_engine lrp_bank_requesters u_bank_requesters (
  .clk           (clk),
  .rst_n         (rst_n),
  .ing_write     (ing_write),
  .ing_bank      (ing_bank),
  .ing_address   (ing_address),
  .rd_read       (rd_read),
  .rd_bank       (rd_bank),
  .rd_address    (rd_address),
  .score_write   (score_write),
  .score_buffer  (score_buffer),
  .score_address (score_address),
  .peak_read     (peak_read),
  .peak_buffer   (peak_buffer),
  .peak_address  (peak_address)
);

bind lrp_weight_arbiter lrp_weight_requesters u_weight_requesters (
  .clk            (clk),
  .rst_n          (rst_n),
  .host_request   (host_request),
  .loader_request (loader_request),
  .loader_grant   (loader_grant),
  .loader_address (loader_address),
  .sram_enable    (sram_enable),
  .sram_write     (sram_write),
  .sram_address   (sram_address)
);
