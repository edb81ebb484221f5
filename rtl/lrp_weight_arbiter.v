// Weight SRAM arbiter between the table loader and the host register port.
module lrp_weight_arbiter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        weight_rst_n,        // for the registers that drive the SRAM
  input  wire        scan_en,
  input  wire        clear,               // drops loader reads in flight, never a host access
  input  wire        host_request,
  input  wire        host_write,
  input  wire [7:0]  host_address,
  input  wire [15:0] host_write_data,
  output reg         host_done,
  output reg  [15:0] host_read_data,
  input  wire        loader_request,
  input  wire [7:0]  loader_address,
  output wire        loader_grant,
  output wire        loader_valid,
  output wire        host_wrote,          // a host write reaches the SRAM this cycle
  output wire [15:0] loader_data,
  output wire        sram_enable,
  output wire        sram_write,
  output wire [7:0]  sram_address,
  output wire [15:0] sram_write_data,
  input  wire [15:0] sram_read_data
);

  // HOST REQUEST
  reg        pending;
  reg        pending_write;
  reg [7:0]  pending_address;
  reg [15:0] pending_data;
  reg        waited;

  // The loader wins a tie once; a host access that lost goes first on the next
  // cycle, so it never waits behind a whole table load.
  wire host_grant = pending && (!loader_request || waited);

  assign loader_grant = loader_request && !host_grant;
  assign sram_enable = host_grant || loader_grant;
  assign sram_write = host_grant && pending_write;
  assign host_wrote = sram_write;
  assign sram_address = host_grant ? pending_address : loader_address;
  assign sram_write_data = pending_data;

  always @(posedge clk or negedge weight_rst_n) begin
    if (!weight_rst_n) begin
      pending <= 1'b0;
      waited <= 1'b0;
    end else begin
      if (host_request) begin
        pending <= 1'b1;
      end else if (host_grant) begin
        pending <= 1'b0;
      end
      waited <= pending && !host_grant;
    end
  end

  wire request_load = host_request;
  wire request_clk;

  lrp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk or negedge weight_rst_n) begin
    if (!weight_rst_n) begin
      pending_write <= 1'b0;
      pending_address <= 8'd0;
      pending_data <= 16'd0;
    end else begin
      pending_write <= host_write;
      pending_address <= host_address;
      pending_data <= host_write_data;
    end
  end

  // READ PIPELINE
  // The macro output is registered before any use because of its long clock-to-output.
  reg        loader_read_1;
  reg        loader_read_2;
  reg        host_access_1;
  reg        host_access_2;
  reg        host_read_1;
  reg        host_read_2;
  reg [15:0] read_register;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loader_read_1 <= 1'b0;
      loader_read_2 <= 1'b0;
      host_access_1 <= 1'b0;
      host_access_2 <= 1'b0;
      host_read_1 <= 1'b0;
      host_read_2 <= 1'b0;
      read_register <= 16'd0;
      host_done <= 1'b0;
    end else begin
      loader_read_1 <= loader_grant && !clear;
      loader_read_2 <= loader_read_1 && !clear;
      host_access_1 <= host_grant;
      host_access_2 <= host_access_1;
      host_read_1 <= host_grant && !pending_write;
      host_read_2 <= host_read_1;
      read_register <= sram_read_data;
      host_done <= host_access_2;
    end
  end

  wire host_read_data_load = host_read_2;
  wire host_read_data_clk;

  lrp_clock_gate u_host_read_data_gate (
    .clk         (clk),
    .enable      (host_read_data_load),
    .test_enable (scan_en),
    .gated_clk   (host_read_data_clk)
  );

  always @(posedge host_read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_data <= 16'd0;
    end else begin
      host_read_data <= read_register;
    end
  end

  assign loader_valid = loader_read_2;
  assign loader_data = read_register;

endmodule
