// Weight table loader that fills the lanes' shadow table for the next pass.
module lrp_table_loader (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        clear,
  input  wire        start,            // table request below is valid
  input  wire [3:0]  start_index,
  input  wire        start_flat,       // coarse pass: largest entry in all 16 places
  input  wire        write_allow,      // the running pass has loaded its active table
  input  wire        consume,          // the prepared pass starts
  input  wire        invalidate,       // the host wrote the weight SRAM
  output reg         ready,
  output wire        read_request,
  output wire [7:0]  read_address,
  input  wire        read_grant,
  input  wire        read_valid,
  input  wire [15:0] read_data,
  output reg         wt_write,
  output reg         wt_all,
  output reg  [3:0]  wt_entry,
  output reg  [15:0] wt_data
);

  localparam IDLE = 2'd0;
  localparam HOLD = 2'd1;
  localparam LOAD = 2'd2;
  localparam DONE = 2'd3;

  reg [1:0]  state;
  reg        shadow_valid;      // shadow table holds shadow_index / shadow_flat
  reg [3:0]  shadow_index;
  reg        shadow_flat;
  reg [4:0]  issued;
  reg [3:0]  received;
  reg [15:0] largest;
  reg        stale;             // a host write met the load in progress

  wire       same_table = shadow_valid && (shadow_index == start_index) && (shadow_flat == start_flat);
  wire [15:0] largest_next = (received == 4'd0 || read_data > largest) ? read_data : largest;

  assign read_request = (state == LOAD) && !issued[4];
  assign read_address = {shadow_index, issued[3:0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b0;
      shadow_valid <= 1'b0;
      shadow_index <= 4'd0;
      shadow_flat <= 1'b0;
      issued <= 5'd0;
      received <= 4'd0;
      largest <= 16'd0;
      stale <= 1'b0;
      wt_write <= 1'b0;
      wt_all <= 1'b0;
      wt_entry <= 4'd0;
      wt_data <= 16'd0;
    end else if (clear) begin
      state <= IDLE;
      ready <= 1'b0;
      shadow_valid <= 1'b0;
      wt_write <= 1'b0;
      wt_all <= 1'b0;
    end else begin
      wt_write <= 1'b0;
      wt_all <= 1'b0;

      // A copy in the shadow table is only reused while the SRAM is unchanged.
      if (invalidate) begin
        shadow_valid <= 1'b0;
        stale <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            if (same_table) begin
              ready <= 1'b1;
              state <= DONE;
            end else begin
              shadow_valid <= 1'b0;
              shadow_index <= start_index;
              shadow_flat <= start_flat;
              state <= HOLD;
            end
          end
        end

        HOLD: begin
          if (write_allow) begin
            issued <= 5'd0;
            received <= 4'd0;
            stale <= invalidate;
            state <= LOAD;
          end
        end

        // Reads are issued as the arbiter grants them; the words come back in order.
        LOAD: begin
          if (read_request && read_grant) begin
            issued <= issued + 5'd1;
          end
          if (read_valid) begin
            received <= received + 4'd1;
            largest <= largest_next;
            if (!shadow_flat) begin
              wt_write <= 1'b1;
              wt_entry <= received;
              wt_data <= read_data;
            end
            if (received == 4'd15) begin
              if (shadow_flat) begin
                wt_write <= 1'b1;
                wt_all <= 1'b1;
                wt_data <= largest_next;
              end
              shadow_valid <= !stale && !invalidate;
              ready <= 1'b1;
              state <= DONE;
            end
          end
        end

        default: begin
          if (consume) begin
            ready <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
