module tse_mbist (
  input  logic         clk,
  input  logic         rst,

  // tap request and status
  input  logic         bist_request,
  output logic         bist_busy,
  output logic         bist_active,
  output logic         bist_done,
  output logic         bist_refused,
  output logic [19:0]  bist_fail,

  // idle conditions and the stream hold
  input  logic         seq_idle,
  input  logic         packet_open,
  input  logic         rx_empty,
  input  logic         queue_empty,
  input  logic         tx_empty,
  output logic         hold_request,
  input  logic         hold_ack,
  output logic         bist_clear,

  // the top's four macros
  output logic         bist_sel,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [127:0] bist_wdata,
  input  logic [127:0] bist_rdata_low,
  input  logic [127:0] bist_rdata_high,
  input  logic [63:0]  bist_rdata_even,
  input  logic [63:0]  bist_rdata_odd,

  // tiles
  output logic [3:0]   tile_bist_start,
  input  logic [3:0]   tile_bist_done,
  input  logic [15:0]  tile_bist_fail
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] HOLD = 3'd1;
  localparam logic [2:0] CHECK = 3'd2;
  localparam logic [2:0] RUN = 3'd3;
  localparam logic [2:0] DONE = 3'd4;
  localparam logic [2:0] REFUSED = 3'd5;

  logic         request;
  logic         armed;
  logic [1:0]   settled;
  logic [2:0]   state;
  logic [1:0]   settle;
  logic         top_idle;
  logic         engine_done;
  logic         finished;
  logic [3:0]   macro_fail;

  tse_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (bist_request),
    .q   (request)
  );

  // idle conditions, sampled after the hold is acknowledged and settled
  always_ff @(posedge clk) begin
    if (rst)
      top_idle <= 1'b0;
    else
      top_idle <= seq_idle && !packet_open && rx_empty && queue_empty && tx_empty;
  end

  assign finished = engine_done && &tile_bist_done;

  // a request still high from before a core reset does not start a run, so the
  // request must be seen low once its synchronizer has refilled
  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= '0;
      armed <= 1'b0;
    end else begin
      settled <= {settled[0], 1'b1};
      if (settled[1] && !request)
        armed <= 1'b1;
    end
  end

  // run control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      settle <= '0;
      hold_request <= 1'b0;
      bist_busy <= 1'b0;
      bist_active <= 1'b0;
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
      bist_clear <= 1'b0;
      tile_bist_start <= '0;
    end else begin
      // the valid flags and queue pointers are held clear from the accepted start until the engines stop
      bist_clear <= 1'b0;
      case (state)
        IDLE: begin
          bist_active <= 1'b0;
          bist_done <= 1'b0;
          bist_refused <= 1'b0;
          if (request && armed) begin
            state <= HOLD;
            hold_request <= 1'b1;
          end
        end
        HOLD: begin
          settle <= '1;
          if (!request) begin
            state <= IDLE;
            hold_request <= 1'b0;
          end else if (hold_ack) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          settle <= settle - 2'd1;
          if (!request) begin
            state <= IDLE;
            hold_request <= 1'b0;
          end else if (settle == '0 && top_idle) begin
            state <= RUN;
            bist_busy <= 1'b1;
            bist_active <= 1'b1;
            bist_clear <= 1'b1;
            tile_bist_start <= '1;
          end else if (settle == '0) begin
            state <= REFUSED;
            hold_request <= 1'b0;
            bist_refused <= 1'b1;
          end
        end
        RUN: begin
          bist_clear <= 1'b1;
          if (!request) begin
            state <= IDLE;
            hold_request <= 1'b0;
            bist_busy <= 1'b0;
            tile_bist_start <= '0;
          end else if (finished) begin
            state <= DONE;
            hold_request <= 1'b0;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
            tile_bist_start <= '0;
          end
        end
        default: begin
          if (!request)
            state <= IDLE;
        end
      endcase
    end
  end

  // fail flags change only in the cycle in which done rises and are kept through a core reset, because the tap
  // takes them after done has crossed
  always_ff @(posedge clk) begin
    if (!rst && state == RUN && request && finished)
      bist_fail <= {macro_fail, tile_bist_fail};
  end

  // engine for the weight and output queue macros, whose output queue words are half as wide
  tse_march #(
    .ADDRESS_WIDTH  (8),
    .DATA_WIDTH     (128),
    .MACROS         (4),
    .NARROW         (4'b1100),
    .STAGED_COMPARE (1'b1)
  ) u_march (
    .clk         (clk),
    .rst         (rst),
    .run         (state == RUN),
    .done        (engine_done),
    .fail        (macro_fail),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .macro_rdata ({{64'd0, bist_rdata_odd}, {64'd0, bist_rdata_even}, bist_rdata_high, bist_rdata_low})
  );

endmodule
