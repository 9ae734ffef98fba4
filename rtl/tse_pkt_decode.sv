module tse_pkt_decode (
  input  logic         clk,
  input  logic         rst,
  input  logic         stream_reset,
  input  logic         bist_clear,
  input  logic         input_starved,

  // input fifo, core side
  input  logic         rx_valid,
  input  logic [127:0] rx_data,
  input  logic [1:0]   rx_user,
  input  logic         rx_last,
  output logic         rx_ready,
  output logic         packet_open,

  // configuration writes to the sequencer
  output logic         cfg_valid,
  output logic [4:0]   cfg_addr,
  output logic [31:0]  cfg_data,
  output logic         run_valid,
  output logic [1:0]   run_layer,
  output logic         run_buffer,
  output logic         run_slot,
  output logic         run_notify,
  input  logic [3:0]   layer_busy,
  input  logic         run_full,
  input  logic         run_check,

  // status requests and error flags
  output logic         status_request,
  input  logic         status_sent,
  output logic         err_type,
  output logic         err_addr,
  output logic         err_order,

  // valid flags kept by the sequencer
  input  logic [1:0]   act_valid,
  input  logic [1:0]   hist_p_valid,
  input  logic [1:0]   hist_n_valid,
  input  logic [1:0]   half_valid,

  // tile word writes to the sequencer's write arbiter
  output logic         wr_req_valid,
  output logic [1:0]   wr_req_tile,
  output logic [1:0]   wr_req_bank,
  output logic         wr_req_slot,
  output logic         wr_req_mark,
  output logic [7:0]   wr_req_addr,
  output logic [63:0]  wr_req_data,
  input  logic         wr_grant,

  // weight writes to the weight bank's write slot
  output logic         wgt_wr_valid,
  output logic         wgt_wr_high,
  output logic [7:0]   wgt_wr_addr,
  output logic [127:0] wgt_wr_data,
  input  logic         wgt_wr_ready,
  output logic         wgt_mark,
  output logic         wgt_mark_half
);

  typedef enum logic [2:0] {
    HEAD,
    CONFIG,
    BUFFER,
    WEIGHT,
    DROP
  } mode_t;

  mode_t        mode;
  logic         flush;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [1:0]   beat_user;
  logic         beat_last;
  logic         beat_take;

  logic [7:0]   reg_addr;
  logic         is_config;
  logic         is_descriptor;
  logic         is_reserved;
  logic         is_run;
  logic         is_status;
  logic         config_wait;

  logic [1:0]   head_tile;
  logic [1:0]   head_bank;
  logic         head_slot;
  logic         head_guard;
  logic         buffer_wait;
  logic [1:0]   buffer_tile;
  logic [1:0]   buffer_bank;
  logic         buffer_slot;
  logic         buffer_mark;
  logic [7:0]   buffer_addr;
  logic         buffer_take;
  logic         header_blocked;
  logic [5:0]   order_count;
  logic         order_drop;

  logic         weight_half;
  logic         weight_mark;
  logic [6:0]   weight_word;
  logic         weight_high;
  logic         weight_take;

  logic         word_free;
  logic         high_valid;
  logic [7:0]   high_addr;
  logic         high_mark;
  logic [63:0]  high_data;

  assign flush = stream_reset | bist_clear;

  // beat register
  assign rx_ready = ~beat_valid & ~stream_reset & ~rst;

  always_ff @(posedge clk) begin
    if (rst | flush)
      beat_valid <= 1'b0;
    else if (rx_valid & rx_ready)
      beat_valid <= 1'b1;
    else if (beat_take)
      beat_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rx_valid & rx_ready) begin
      beat_data <= rx_data;
      beat_user <= rx_user;
      beat_last <= rx_last;
    end
  end

  // configuration beat decode
  assign reg_addr = beat_data[7:0];
  assign is_config = (mode == CONFIG) | ((mode == HEAD) & (beat_user == 2'd0));
  assign is_descriptor = (reg_addr[7:5] == 3'd0) & (reg_addr[2:1] != 2'b11);
  assign is_reserved = (reg_addr[7:5] == 3'd0) & (reg_addr[2:1] == 2'b11);
  assign is_run = (reg_addr == 8'h20);
  assign is_status = (reg_addr == 8'h21);
  // a status request waits for the check of an earlier run, so that it reports the outcome
  assign config_wait = (is_descriptor & layer_busy[reg_addr[4:3]]) | (is_run & run_full) | (is_status & run_check);

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      run_valid <= 1'b0;
      status_request <= 1'b0;
    end else begin
      cfg_valid <= beat_valid & is_config & is_descriptor & ~config_wait;
      run_valid <= beat_valid & is_config & is_run & ~config_wait;
      status_request <= beat_valid & is_config & is_status & ~config_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_addr <= 5'd0;
      cfg_data <= 32'd0;
      run_layer <= 2'd0;
      run_buffer <= 1'b0;
      run_slot <= 1'b0;
      run_notify <= 1'b0;
    end else if (beat_valid & is_config) begin
      cfg_addr <= reg_addr[4:0];
      cfg_data <= beat_data[63:32];
      run_layer <= beat_data[33:32];
      run_buffer <= beat_data[34];
      run_slot <= beat_data[35];
      run_notify <= beat_data[36];
    end
  end

  // buffer header waits while its guarding flag is set or the previous packet's words are still queued
  assign head_tile = beat_data[1:0];
  assign head_bank = beat_data[3:2];
  assign head_slot = beat_data[4];

  always_comb begin
    case (head_bank)
      2'd0: head_guard = act_valid[0];
      2'd1: head_guard = act_valid[1];
      2'd2: head_guard = hist_p_valid[head_slot];
      default: head_guard = hist_n_valid[head_slot];
    endcase
  end

  assign buffer_wait = head_guard | wr_req_valid | high_valid;

  // a write header held by an occupied target while the sequencer starves for input can never proceed, so after 64
  // cycles the packet is dropped
  assign header_blocked = beat_valid & (mode == HEAD)
                        & (((beat_user == 2'd1) & head_guard) | ((beat_user == 2'd2) & half_valid[beat_data[0]]));
  assign order_drop = header_blocked & input_starved & (order_count == 6'd63);

  always_ff @(posedge clk) begin
    if (rst | flush | ~header_blocked | ~input_starved)
      order_count <= 6'd0;
    else
      order_count <= order_count + 6'd1;
  end

  // beat consumption by mode
  assign word_free = ~wr_req_valid | wr_grant;
  assign buffer_take = beat_valid & (mode == BUFFER) & word_free & ~high_valid;
  assign weight_take = beat_valid & (mode == WEIGHT) & wgt_wr_ready;

  always_comb begin
    beat_take = 1'b0;
    if (beat_valid) begin
      case (mode)
        HEAD: begin
          case (beat_user)
            2'd0: beat_take = ~config_wait;
            2'd1: beat_take = ~buffer_wait | order_drop;
            2'd2: beat_take = ~half_valid[beat_data[0]] | order_drop;
            default: beat_take = 1'b1;
          endcase
        end
        CONFIG: beat_take = ~config_wait;
        BUFFER: beat_take = buffer_take;
        WEIGHT: beat_take = weight_take;
        default: beat_take = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      mode <= HEAD;
    end else if (beat_take) begin
      if (beat_last)
        mode <= HEAD;
      else if (order_drop)
        mode <= DROP;
      else if (mode == HEAD) begin
        case (beat_user)
          2'd0: mode <= CONFIG;
          2'd1: mode <= BUFFER;
          2'd2: mode <= WEIGHT;
          default: mode <= DROP;
        endcase
      end
    end
  end

  // packet headers
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_tile <= 2'd0;
      buffer_bank <= 2'd0;
      buffer_slot <= 1'b0;
      buffer_mark <= 1'b0;
      buffer_addr <= 8'd0;
    end else if (beat_take & (mode == HEAD) & (beat_user == 2'd1)) begin
      buffer_tile <= head_tile;
      buffer_bank <= head_bank;
      buffer_slot <= head_slot;
      buffer_mark <= beat_data[5];
      buffer_addr <= beat_data[15:8];
    end else if (buffer_take) begin
      buffer_addr <= buffer_addr + 8'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_half <= 1'b0;
      weight_mark <= 1'b0;
      weight_word <= 7'd0;
      weight_high <= 1'b0;
    end else if (beat_take & (mode == HEAD) & (beat_user == 2'd2)) begin
      weight_half <= beat_data[0];
      weight_mark <= beat_data[1];
      weight_word <= beat_data[14:8];
      weight_high <= 1'b0;
    end else if (weight_take) begin
      weight_high <= ~weight_high;
      if (weight_high)
        weight_word <= weight_word + 7'd1;
    end
  end

  // tile words: the low word goes out at once, the high word one cycle later
  always_ff @(posedge clk) begin
    if (rst | flush)
      high_valid <= 1'b0;
    else if (buffer_take)
      high_valid <= 1'b1;
    else if (word_free)
      high_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (buffer_take) begin
      high_addr <= buffer_addr + 8'd1;
      high_mark <= beat_last & buffer_mark;
      high_data <= beat_data[127:64];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush)
      wr_req_valid <= 1'b0;
    else if (word_free)
      wr_req_valid <= high_valid | buffer_take;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_req_tile <= 2'd0;
      wr_req_bank <= 2'd0;
      wr_req_slot <= 1'b0;
      wr_req_mark <= 1'b0;
      wr_req_addr <= 8'd0;
    end else if (word_free & high_valid) begin
      wr_req_mark <= high_mark;
      wr_req_addr <= high_addr;
    end else if (buffer_take) begin
      wr_req_tile <= buffer_tile;
      wr_req_bank <= buffer_bank;
      wr_req_slot <= buffer_slot;
      wr_req_mark <= 1'b0;
      wr_req_addr <= buffer_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (word_free & high_valid)
      wr_req_data <= high_data;
    else if (buffer_take)
      wr_req_data <= beat_data[63:0];
  end

  // weight beats go straight from the beat register into the bank's write slot
  assign wgt_wr_valid = beat_valid & (mode == WEIGHT);
  assign wgt_wr_high = weight_high;
  assign wgt_wr_addr = {weight_half, weight_word};
  assign wgt_wr_data = beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      wgt_mark <= 1'b0;
      wgt_mark_half <= 1'b0;
    end else begin
      wgt_mark <= weight_take & beat_last & weight_mark;
      wgt_mark_half <= weight_half;
    end
  end

  // error flags, a new error wins over the clear of a status beat sent in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      err_type <= 1'b0;
      err_addr <= 1'b0;
      err_order <= 1'b0;
    end else begin
      if (beat_take & (mode == HEAD) & (beat_user == 2'd3))
        err_type <= 1'b1;
      else if (status_sent)
        err_type <= 1'b0;
      if (beat_valid & is_config & ~is_descriptor & ~is_reserved & ~is_run & ~is_status)
        err_addr <= 1'b1;
      else if (status_sent)
        err_addr <= 1'b0;
      if (order_drop)
        err_order <= 1'b1;
      else if (status_sent)
        err_order <= 1'b0;
    end
  end

  assign packet_open = (mode != HEAD) | beat_valid | wr_req_valid | high_valid;

  // assertions armed after reset
  logic checks_armed;

  tse_check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst),
    .armed (checks_armed)
  );

  // check: weight beats reach the bank only while their half is not valid
  always @(posedge clk) begin
    if (checks_armed && !rst)
      assert (!(weight_take && half_valid[weight_half]));
  end

endmodule
