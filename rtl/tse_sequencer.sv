module tse_sequencer (
  input  logic         clk,
  input  logic         rst,
  input  logic         stream_reset,
  input  logic         bist_clear,
  input  logic         bist_busy,
  output logic         seq_idle,
  output logic         input_starved,

  // configuration writes from the decoder
  input  logic         cfg_valid,
  input  logic [4:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         run_valid,
  input  logic [1:0]   run_layer,
  input  logic         run_buffer,
  input  logic         run_slot,
  input  logic         run_notify,
  output logic [3:0]   layer_busy,
  output logic         run_full,
  output logic         run_check,

  // valid flags
  output logic [1:0]   act_valid,
  output logic [1:0]   hist_p_valid,
  output logic [1:0]   hist_n_valid,
  output logic [1:0]   half_valid,
  input  logic         wgt_mark,
  input  logic         wgt_mark_half,

  // tile word writes from the decoder
  input  logic         wr_req_valid,
  input  logic [1:0]   wr_req_tile,
  input  logic [1:0]   wr_req_bank,
  input  logic         wr_req_slot,
  input  logic         wr_req_mark,
  input  logic [7:0]   wr_req_addr,
  input  logic [63:0]  wr_req_data,
  output logic         wr_grant,

  // tile buses
  output logic         iss_valid,
  output logic [7:0]   iss_addr,
  output logic [1:0]   iss_src,
  output logic         iss_pair,
  output logic         iss_first,
  output logic         iss_last,
  output logic [3:0]   tile_wr_valid,
  output logic [1:0]   wr_bank,
  output logic [7:0]   wr_addr,
  output logic [63:0]  wr_data,
  output logic [3:0]   drn_req,

  // weight reads
  output logic         wgt_phase,
  output logic         wgt_rd_valid,
  output logic [7:0]   wgt_rd_addr,

  // requantizer parameters of the pair being drained
  output logic         rq_load,
  output logic [15:0]  rq_scale,
  output logic [5:0]   rq_shift,
  output logic         rq_relu,
  output logic [7:0]   rq_zero,
  output logic         rq_end,

  // output queue credits and status
  input  logic         credit_return,
  input  logic         strip_sent,
  input  logic         err_type,
  input  logic         err_addr,
  input  logic         err_order,
  input  logic         status_sent,
  output logic [127:0] status_beat,

  // strip starts, with the notify flag of each, and the end of a strip by a stream reset
  output logic         start_valid,
  output logic         start_notify,
  output logic         strip_end,
  output logic         drain_done,
  input  logic         strip_purge
);

  localparam int MAC_ROWS = 8;
  localparam int REVISION = 1;
  localparam int STRIPS_IN_QUEUE = 4;
  localparam int DRAIN_TAIL = 40;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN
  } strip_state_t;

  // layer descriptors
  logic         desc_k3 [4];
  logic [4:0]   desc_groups [4];
  logic [4:0]   desc_out_groups [4];
  logic [4:0]   desc_width [4];
  logic [4:0]   desc_height [4];
  logic [31:0]  desc_source [4];
  logic [7:0]   desc_base_p0 [4];
  logic [7:0]   desc_base_p1 [4];
  logic [7:0]   desc_base_n0 [4];
  logic [7:0]   desc_base_n1 [4];
  logic [15:0]  desc_scale [4];
  logic [5:0]   desc_shift [4];
  logic         desc_relu [4];
  logic [7:0]   desc_zero [4];

  // run check
  logic         check_busy;
  logic [3:0]   check_step;
  logic [1:0]   check_layer;
  logic         check_buffer;
  logic         check_slot;
  logic         check_notify;
  logic         check_k3;
  logic [4:0]   check_groups;
  logic [4:0]   check_out_groups;
  logic [4:0]   check_width;
  logic [4:0]   check_height;
  logic [31:0]  check_source;
  logic [7:0]   check_base_p0;
  logic [7:0]   check_base_p1;
  logic [7:0]   check_base_n0;
  logic [7:0]   check_base_n1;
  logic [5:0]   check_shift;
  logic         check_basic;
  logic [4:0]   check_count_p;
  logic [4:0]   check_count_n;
  logic [4:0]   check_height_bits;
  logic [4:0]   bits_a;
  logic [4:0]   bits_p;
  logic [4:0]   bits_n;
  logic [12:0]  cand_a;
  logic [12:0]  cand_p;
  logic [12:0]  cand_n;
  logic [12:0]  prod_a;
  logic [12:0]  prod_p;
  logic [12:0]  prod_n;
  logic [7:0]   pitch_a;
  logic [7:0]   pitch_p;
  logic [7:0]   pitch_n;
  logic         check_legal;
  logic         fields_next;
  logic         check_fields;
  logic [15:0]  group_p;
  logic [15:0]  group_n;
  logic         group_3;
  logic [5:0]   padded_width;
  logic [4:0]   padded_height;

  // queued strip
  logic         queue_valid;
  logic [1:0]   queue_layer;
  logic         queue_buffer;
  logic         queue_slot;
  logic         queue_notify;
  logic [4:0]   queue_count_p;
  logic [4:0]   queue_count_n;
  logic [7:0]   queue_pitch_a;
  logic [7:0]   queue_pitch_p;
  logic [7:0]   queue_pitch_n;
  logic         queue_ready;

  // running strip
  strip_state_t strip_state;
  logic [2:0]   strip_credit;
  logic [1:0]   strip_layer;
  logic         strip_buffer;
  logic         strip_slot;
  logic         strip_uses_p;
  logic         strip_uses_n;
  logic         strip_k3;
  logic [3:0]   strip_group_max;
  logic [3:0]   strip_out_max;
  logic [2:0]   strip_pair_max;
  logic [3:0]   strip_row_max;
  logic [31:0]  strip_source;
  logic [7:0]   strip_base [3];
  logic [4:0]   strip_step [3];
  logic [7:0]   strip_pitch [3];
  logic [15:0]  strip_scale;
  logic [5:0]   strip_shift;
  logic         strip_relu;
  logic [7:0]   strip_zero;

  // loop counters and running addresses of the next term
  logic         term_valid;
  logic [3:0]   group;
  logic [1:0]   tap_x;
  logic [1:0]   tap_y;
  logic [2:0]   pair_x;
  logic [3:0]   row_y;
  logic [3:0]   out_group;
  logic [6:0]   weight_word;
  logic [31:0]  source_shift;
  logic [7:0]   line_addr [3];
  logic [7:0]   pair_addr [3];
  logic [7:0]   row_addr [3];
  logic [7:0]   tap_addr [3];
  logic [7:0]   term_addr [3];
  logic [1:0]   term_src;

  // issue candidate, loaded at the edge before each slot edge
  logic         cand_valid;
  logic [1:0]   cand_src;
  logic [7:0]   cand_addr0;
  logic [7:0]   cand_addr1;
  logic         cand_first;
  logic         cand_last;
  logic         cand_group_first;
  logic         cand_group_last;
  logic         cand_strip_first;
  logic         cand_strip_last;
  logic         cand_half;
  logic         wrap_group;
  logic         wrap_tap_x;
  logic         wrap_tap_y;
  logic         wrap_pair;
  logic         wrap_row;
  logic         wrap_out;

  logic         go;
  logic         strip_start;
  logic         strip_init;
  logic         strip_done;
  logic         start_starved;
  logic         half_starved;
  logic         half;
  logic [8:0]   credit;
  logic [3:0]   pair_gap;
  logic [7:0]   second_addr;
  logic         second_group_last;
  logic         second_strip_last;
  logic         second_half;
  logic [17:0]  drain_delay;
  logic         hand_off;
  logic [5:0]   drain_tail;
  logic         span_run;
  logic [31:0]  span_count;
  logic [31:0]  span_cycles;
  logic [31:0]  strips_done;
  logic         err_desc;

  // stream reset
  logic         strip_clear;
  logic         flag_clear;
  logic         start_hold;
  logic         pair_open;
  logic         pair_drop;
  logic [8:0]   credit_base;

  // descriptor writes
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int layer = 0; layer < 4; layer++) begin
        desc_k3[layer] <= 1'b0;
        desc_groups[layer] <= 5'd0;
        desc_out_groups[layer] <= 5'd0;
        desc_width[layer] <= 5'd0;
        desc_height[layer] <= 5'd0;
        desc_source[layer] <= 32'd0;
        desc_base_p0[layer] <= 8'd0;
        desc_base_p1[layer] <= 8'd0;
        desc_base_n0[layer] <= 8'd0;
        desc_base_n1[layer] <= 8'd0;
        desc_scale[layer] <= 16'd0;
        desc_shift[layer] <= 6'd0;
        desc_relu[layer] <= 1'b0;
        desc_zero[layer] <= 8'd0;
      end
    end else if (cfg_valid) begin
      case (cfg_addr[2:0])
        3'd0: begin
          desc_k3[cfg_addr[4:3]] <= cfg_data[0];
          desc_groups[cfg_addr[4:3]] <= cfg_data[12:8];
          desc_out_groups[cfg_addr[4:3]] <= cfg_data[20:16];
        end
        3'd1: begin
          desc_width[cfg_addr[4:3]] <= cfg_data[4:0];
          desc_height[cfg_addr[4:3]] <= cfg_data[12:8];
        end
        3'd2: desc_source[cfg_addr[4:3]] <= cfg_data;
        3'd3: begin
          desc_base_p0[cfg_addr[4:3]] <= cfg_data[7:0];
          desc_base_p1[cfg_addr[4:3]] <= cfg_data[15:8];
        end
        3'd4: begin
          desc_base_n0[cfg_addr[4:3]] <= cfg_data[7:0];
          desc_base_n1[cfg_addr[4:3]] <= cfg_data[15:8];
        end
        3'd5: begin
          desc_scale[cfg_addr[4:3]] <= cfg_data[15:0];
          desc_shift[cfg_addr[4:3]] <= cfg_data[21:16];
          desc_relu[cfg_addr[4:3]] <= cfg_data[23];
          desc_zero[cfg_addr[4:3]] <= cfg_data[31:24];
        end
        default: ;
      endcase
    end
  end

  // run check: copy the descriptor, test its fields, count the history groups, then two passes of shift-and-add
  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [15:0] two;
    logic [11:0] four;
    logic [7:0]  eight;
    for (int i = 0; i < 8; i++)
      two[2*i +: 2] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    for (int i = 0; i < 4; i++)
      four[3*i +: 3] = {1'b0, two[4*i +: 2]} + {1'b0, two[4*i+2 +: 2]};
    for (int i = 0; i < 2; i++)
      eight[4*i +: 4] = {1'b0, four[6*i +: 3]} + {1'b0, four[6*i+3 +: 3]};
    return {1'b0, eight[3:0]} + {1'b0, eight[7:4]};
  endfunction

  assign fields_next = (check_groups != 5'd0) & (check_groups <= 5'd16)
                     & (check_out_groups != 5'd0) & (check_out_groups <= 5'd16)
                     & ~check_width[0] & (check_width != 5'd0) & (check_width <= 5'd16)
                     & (check_height != 5'd0) & (check_height <= 5'd16)
                     & (~check_k3 | (check_groups <= 5'd14))
                     & (check_shift <= 6'd47);

  assign padded_width = {1'b0, check_width} + {4'd0, check_k3, 1'b0};
  assign padded_height = check_height + {3'd0, check_k3, 1'b0};

  always_ff @(posedge clk) begin
    if (rst | strip_clear) begin
      check_busy <= 1'b0;
      check_step <= 4'd0;
    end else if (run_valid) begin
      check_busy <= 1'b1;
      check_step <= 4'd0;
    end else if (check_busy) begin
      check_step <= check_step + 4'd1;
      if (check_step == 4'd14)
        check_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (run_valid) begin
      check_layer <= run_layer;
      check_buffer <= run_buffer;
      check_slot <= run_slot;
      check_notify <= run_notify;
      check_k3 <= desc_k3[run_layer];
      check_groups <= desc_groups[run_layer];
      check_out_groups <= desc_out_groups[run_layer];
      check_width <= desc_width[run_layer];
      check_height <= desc_height[run_layer];
      check_source <= desc_source[run_layer];
      check_base_p0 <= desc_base_p0[run_layer];
      check_base_p1 <= desc_base_p1[run_layer];
      check_base_n0 <= desc_base_n0[run_layer];
      check_base_n1 <= desc_base_n1[run_layer];
      check_shift <= desc_shift[run_layer];
    end
  end

  // step 0 tests the fields, step 1 counts the history groups, steps 2 to 6 form the row pitches, steps 8 to 12 the strip areas
  always_ff @(posedge clk) begin
    if (check_busy) begin
      if (check_step == 4'd0) begin
        check_fields <= fields_next;
        group_3 <= 1'b0;
        for (int g = 0; g < 16; g++) begin
          group_p[g] <= (g < check_groups) && (check_source[2*g +: 2] == 2'd1);
          group_n[g] <= (g < check_groups) && (check_source[2*g +: 2] == 2'd2);
          if ((g < check_groups) && (check_source[2*g +: 2] == 2'd3))
            group_3 <= 1'b1;
        end
      end
      if (check_step == 4'd1) begin
        check_basic <= check_fields & ~group_3;
        check_count_p <= count16(group_p);
        check_count_n <= count16(group_n);
        check_height_bits <= padded_height;
        bits_a <= check_groups;
        bits_p <= count16(group_p);
        bits_n <= count16(group_n);
        cand_a <= {7'd0, padded_width};
        cand_p <= {7'd0, padded_width};
        cand_n <= {7'd0, padded_width};
        prod_a <= 13'd0;
        prod_p <= 13'd0;
        prod_n <= 13'd0;
      end else if (check_step == 4'd7) begin
        pitch_a <= prod_a[7:0];
        pitch_p <= prod_p[7:0];
        pitch_n <= prod_n[7:0];
        bits_a <= check_height_bits;
        bits_p <= check_height_bits;
        bits_n <= check_height_bits;
        cand_a <= prod_a;
        cand_p <= prod_p;
        cand_n <= prod_n;
        prod_a <= 13'd0;
        prod_p <= 13'd0;
        prod_n <= 13'd0;
      end else begin
        if (bits_a[0])
          prod_a <= prod_a + cand_a;
        if (bits_p[0])
          prod_p <= prod_p + cand_p;
        if (bits_n[0])
          prod_n <= prod_n + cand_n;
        bits_a <= bits_a >> 1;
        bits_p <= bits_p >> 1;
        bits_n <= bits_n >> 1;
        cand_a <= cand_a << 1;
        cand_p <= cand_p << 1;
        cand_n <= cand_n << 1;
      end
      if (check_step == 4'd13) begin
        check_legal <= check_basic
                     & (prod_a <= 13'd256)
                     & ((check_count_p == 5'd0) | (({5'd0, check_base_p0} + prod_p <= 13'd256) & ({5'd0, check_base_p1} + prod_p <= 13'd256)))
                     & ((check_count_n == 5'd0) | (({5'd0, check_base_n0} + prod_n <= 13'd256) & ({5'd0, check_base_n1} + prod_n <= 13'd256)));
      end
    end
  end

  // run queue, one strip behind the running one
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 1'b0;
      err_desc <= 1'b0;
    end else begin
      if (strip_clear)
        queue_valid <= 1'b0;
      else if (check_busy & (check_step == 4'd14) & check_legal)
        queue_valid <= 1'b1;
      else if (strip_start)
        queue_valid <= 1'b0;
      if (check_busy & (check_step == 4'd14) & ~check_legal)
        err_desc <= 1'b1;
      else if (status_sent)
        err_desc <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_layer <= 2'd0;
      queue_buffer <= 1'b0;
      queue_slot <= 1'b0;
      queue_notify <= 1'b0;
      queue_count_p <= 5'd0;
      queue_count_n <= 5'd0;
      queue_pitch_a <= 8'd0;
      queue_pitch_p <= 8'd0;
      queue_pitch_n <= 8'd0;
    end else if (check_busy & (check_step == 4'd14)) begin
      queue_layer <= check_layer;
      queue_buffer <= check_buffer;
      queue_slot <= check_slot;
      queue_notify <= check_notify;
      queue_count_p <= check_count_p;
      queue_count_n <= check_count_n;
      queue_pitch_a <= pitch_a;
      queue_pitch_p <= pitch_p;
      queue_pitch_n <= pitch_n;
    end
  end

  assign run_full = queue_valid | check_busy;
  assign run_check = check_busy | run_valid;

  always_comb begin
    for (int layer = 0; layer < 4; layer++)
      layer_busy[layer] = ((strip_state != IDLE) & (strip_layer == layer[1:0]))
                        | (queue_valid & (queue_layer == layer[1:0]))
                        | (check_busy & (check_layer == layer[1:0]));
  end

  // strip start once its buffer and history slots are valid
  assign queue_ready = queue_valid
                     & act_valid[queue_buffer]
                     & ((queue_count_p == 5'd0) | hist_p_valid[queue_slot])
                     & ((queue_count_n == 5'd0) | hist_n_valid[queue_slot])
                     & (strip_credit != 3'd0)
                     & ~start_hold;
  assign strip_start = (strip_state == IDLE) & queue_ready;
  assign strip_init = (strip_state == LOAD);
  assign strip_done = iss_valid & ~iss_pair & second_strip_last;

  assign start_valid = strip_start;
  assign start_notify = queue_notify;

  always_ff @(posedge clk) begin
    if (rst | strip_clear)
      strip_state <= IDLE;
    else begin
      case (strip_state)
        IDLE: if (queue_ready) strip_state <= LOAD;
        LOAD: strip_state <= RUN;
        default: if (strip_done) strip_state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      strip_credit <= 3'(STRIPS_IN_QUEUE);
    else
      strip_credit <= strip_credit - {2'd0, strip_start} + {2'd0, strip_sent};
  end

  // A stream reset ends the running and queued strips and clears the flags as a BIST start does. The issue
  // candidate is dropped a cycle ahead, so no term issues while the strip is ended.
  always_ff @(posedge clk) begin
    if (rst) begin
      strip_clear <= 1'b0;
      strip_end <= 1'b0;
      start_hold <= 1'b0;
    end else begin
      strip_clear <= stream_reset;
      strip_end <= strip_clear & ((strip_state == LOAD) | ((strip_state == RUN) & term_valid));
      start_hold <= stream_reset | strip_clear | strip_purge;
    end
  end

  assign flag_clear = bist_clear | strip_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_layer <= 2'd0;
      strip_buffer <= 1'b0;
      strip_slot <= 1'b0;
      strip_uses_p <= 1'b0;
      strip_uses_n <= 1'b0;
    end else if (strip_start) begin
      strip_layer <= queue_layer;
      strip_buffer <= queue_buffer;
      strip_slot <= queue_slot;
      strip_uses_p <= queue_count_p != 5'd0;
      strip_uses_n <= queue_count_n != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (strip_start) begin
      strip_k3 <= desc_k3[queue_layer];
      strip_group_max <= 4'(desc_groups[queue_layer] - 5'd1);
      strip_out_max <= 4'(desc_out_groups[queue_layer] - 5'd1);
      strip_pair_max <= 3'(desc_width[queue_layer][4:1] - 4'd1);
      strip_row_max <= 4'(desc_height[queue_layer] - 5'd1);
      strip_source <= desc_source[queue_layer];
      strip_base[0] <= 8'd0;
      strip_base[1] <= queue_slot ? desc_base_p1[queue_layer] : desc_base_p0[queue_layer];
      strip_base[2] <= queue_slot ? desc_base_n1[queue_layer] : desc_base_n0[queue_layer];
      strip_step[0] <= desc_groups[queue_layer];
      strip_step[1] <= queue_count_p;
      strip_step[2] <= queue_count_n;
      strip_pitch[0] <= queue_pitch_a;
      strip_pitch[1] <= queue_pitch_p;
      strip_pitch[2] <= queue_pitch_n;
      strip_scale <= desc_scale[queue_layer];
      strip_shift <= desc_shift[queue_layer];
      strip_relu <= desc_relu[queue_layer];
      strip_zero <= desc_zero[queue_layer];
    end
  end

  // slot parity: pixel 0 issues and weight reads at slot edges, weight writes between them
  always_ff @(posedge clk) begin
    if (rst)
      wgt_phase <= 1'b0;
    else
      wgt_phase <= ~wgt_phase;
  end

  // loop counters advance when a term issues; the activation address steps with every group, a history address only with its own groups
  assign term_src = source_shift[1:0];

  always_ff @(posedge clk) begin
    if (rst | flag_clear)
      term_valid <= 1'b0;
    else if (strip_init)
      term_valid <= 1'b1;
    else if (go & wrap_group & wrap_tap_x & wrap_tap_y & wrap_pair & wrap_row & wrap_out)
      term_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (strip_init) begin
      group <= 4'd0;
      tap_x <= 2'd0;
      tap_y <= 2'd0;
      pair_x <= 3'd0;
      row_y <= 4'd0;
      out_group <= 4'd0;
      weight_word <= 7'd0;
      source_shift <= strip_source;
      for (int s = 0; s < 3; s++) begin
        line_addr[s] <= strip_base[s];
        pair_addr[s] <= strip_base[s];
        row_addr[s] <= strip_base[s];
        tap_addr[s] <= strip_base[s];
        term_addr[s] <= strip_base[s];
      end
    end else if (go) begin
      if (~wrap_group) begin
        group <= group + 4'd1;
        weight_word <= weight_word + 7'd1;
        source_shift <= source_shift >> 2;
        term_addr[0] <= term_addr[0] + 8'd1;
        if (term_src != 2'd0)
          term_addr[term_src] <= term_addr[term_src] + 8'd1;
      end else if (~wrap_tap_x) begin
        group <= 4'd0;
        tap_x <= tap_x + 2'd1;
        weight_word <= weight_word + 7'd1;
        source_shift <= strip_source;
        for (int s = 0; s < 3; s++) begin
          tap_addr[s] <= tap_addr[s] + {3'd0, strip_step[s]};
          term_addr[s] <= tap_addr[s] + {3'd0, strip_step[s]};
        end
      end else if (~wrap_tap_y) begin
        group <= 4'd0;
        tap_x <= 2'd0;
        tap_y <= tap_y + 2'd1;
        weight_word <= weight_word + 7'd1;
        source_shift <= strip_source;
        for (int s = 0; s < 3; s++) begin
          row_addr[s] <= row_addr[s] + strip_pitch[s];
          tap_addr[s] <= row_addr[s] + strip_pitch[s];
          term_addr[s] <= row_addr[s] + strip_pitch[s];
        end
      end else if (~wrap_pair) begin
        group <= 4'd0;
        tap_x <= 2'd0;
        tap_y <= 2'd0;
        pair_x <= pair_x + 3'd1;
        weight_word <= 7'd0;
        source_shift <= strip_source;
        for (int s = 0; s < 3; s++) begin
          pair_addr[s] <= pair_addr[s] + {2'd0, strip_step[s], 1'b0};
          row_addr[s] <= pair_addr[s] + {2'd0, strip_step[s], 1'b0};
          tap_addr[s] <= pair_addr[s] + {2'd0, strip_step[s], 1'b0};
          term_addr[s] <= pair_addr[s] + {2'd0, strip_step[s], 1'b0};
        end
      end else if (~wrap_row) begin
        group <= 4'd0;
        tap_x <= 2'd0;
        tap_y <= 2'd0;
        pair_x <= 3'd0;
        row_y <= row_y + 4'd1;
        weight_word <= 7'd0;
        source_shift <= strip_source;
        for (int s = 0; s < 3; s++) begin
          line_addr[s] <= line_addr[s] + strip_pitch[s];
          pair_addr[s] <= line_addr[s] + strip_pitch[s];
          row_addr[s] <= line_addr[s] + strip_pitch[s];
          tap_addr[s] <= line_addr[s] + strip_pitch[s];
          term_addr[s] <= line_addr[s] + strip_pitch[s];
        end
      end else begin
        group <= 4'd0;
        tap_x <= 2'd0;
        tap_y <= 2'd0;
        pair_x <= 3'd0;
        row_y <= 4'd0;
        out_group <= out_group + 4'd1;
        weight_word <= 7'd0;
        source_shift <= strip_source;
        for (int s = 0; s < 3; s++) begin
          line_addr[s] <= strip_base[s];
          pair_addr[s] <= strip_base[s];
          row_addr[s] <= strip_base[s];
          tap_addr[s] <= strip_base[s];
          term_addr[s] <= strip_base[s];
        end
      end
    end
  end

  // issue candidate and the wrap flags of the counters, from the settled counters; the source becomes a macro number
  always_ff @(posedge clk) begin
    if (rst | flag_clear | stream_reset)
      cand_valid <= 1'b0;
    else if (wgt_phase)
      cand_valid <= term_valid & (strip_state == RUN);
  end

  always_ff @(posedge clk) begin
    if (wgt_phase) begin
      if (term_src == 2'd0)
        cand_src <= {1'b0, strip_buffer};
      else
        cand_src <= term_src + 2'd1;
      cand_addr0 <= term_addr[term_src];
      cand_addr1 <= term_addr[term_src] + {3'd0, strip_step[term_src]};
      wrap_group <= group == strip_group_max;
      wrap_tap_x <= tap_x == {strip_k3, 1'b0};
      wrap_tap_y <= tap_y == {strip_k3, 1'b0};
      wrap_pair <= pair_x == strip_pair_max;
      wrap_row <= row_y == strip_row_max;
      wrap_out <= out_group == strip_out_max;
      cand_first <= (group == 4'd0) & (tap_x == 2'd0) & (tap_y == 2'd0);
      cand_group_first <= (group == 4'd0) & (tap_x == 2'd0) & (tap_y == 2'd0) & (pair_x == 3'd0) & (row_y == 4'd0);
      cand_strip_first <= (group == 4'd0) & (tap_x == 2'd0) & (tap_y == 2'd0) & (pair_x == 3'd0) & (row_y == 4'd0) & (out_group == 4'd0);
      cand_half <= half;
    end
  end

  assign cand_last = wrap_group & wrap_tap_x & wrap_tap_y;
  assign cand_group_last = cand_last & wrap_pair & wrap_row;
  assign cand_strip_last = cand_group_last & wrap_out;

  // a term issues at a slot edge unless a write to its bank, the queue credit, the weight half or the pair spacing holds it
  assign go = ~wgt_phase
            & cand_valid
            & ~(wr_req_valid & (wr_req_bank == cand_src))
            & (~cand_first | (credit[8:1] != 8'd0))
            & (~cand_group_first | half_valid[cand_half])
            & (~cand_last | (pair_gap == 4'd0));

  // issue register, pixel 1 in the cycle after pixel 0
  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
      iss_addr <= 8'd0;
      iss_src <= 2'd0;
      iss_pair <= 1'b0;
      iss_first <= 1'b0;
      iss_last <= 1'b0;
    end else if (go) begin
      iss_valid <= 1'b1;
      iss_addr <= cand_addr0;
      iss_src <= cand_src;
      iss_pair <= 1'b0;
      iss_first <= cand_first;
      iss_last <= cand_last;
    end else if (iss_valid & ~iss_pair) begin
      iss_addr <= second_addr;
      iss_pair <= 1'b1;
    end else begin
      iss_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_addr <= 8'd0;
      second_group_last <= 1'b0;
      second_strip_last <= 1'b0;
      second_half <= 1'b0;
    end else if (go) begin
      second_addr <= cand_addr1;
      second_group_last <= cand_group_last;
      second_strip_last <= cand_strip_last;
      second_half <= cand_half;
    end
  end

  // tile writes; pixel 1 owns the bus only against writes to its own bank
  assign wr_grant = ~(iss_valid & ~iss_pair & (iss_src == wr_req_bank));

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_wr_valid <= 4'd0;
      wr_bank <= 2'd0;
      wr_addr <= 8'd0;
    end else if (wr_req_valid & wr_grant) begin
      tile_wr_valid <= 4'b0001 << wr_req_tile;
      wr_bank <= wr_req_bank;
      wr_addr <= wr_req_addr;
    end else begin
      tile_wr_valid <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_req_valid & wr_grant)
      wr_data <= wr_req_data;
  end

  // valid flags: marks set them, the last read of their strip or group clears them
  always_ff @(posedge clk) begin
    if (rst | flag_clear) begin
      act_valid <= 2'd0;
      hist_p_valid <= 2'd0;
      hist_n_valid <= 2'd0;
    end else begin
      if (strip_done) begin
        act_valid[strip_buffer] <= 1'b0;
        if (strip_uses_p)
          hist_p_valid[strip_slot] <= 1'b0;
        if (strip_uses_n)
          hist_n_valid[strip_slot] <= 1'b0;
      end
      if (wr_req_valid & wr_grant & wr_req_mark) begin
        case (wr_req_bank)
          2'd0: act_valid[0] <= 1'b1;
          2'd1: act_valid[1] <= 1'b1;
          2'd2: hist_p_valid[wr_req_slot] <= 1'b1;
          default: hist_n_valid[wr_req_slot] <= 1'b1;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flag_clear) begin
      half_valid <= 2'd0;
      half <= 1'b0;
    end else begin
      if (iss_valid & ~iss_pair & second_group_last)
        half_valid[second_half] <= 1'b0;
      if (wgt_mark)
        half_valid[wgt_mark_half] <= 1'b1;
      if (go & cand_group_last)
        half <= ~half;
    end
  end

  // weight read address of the next term, taken by the bank at the edge before the slot edge
  assign wgt_rd_valid = term_valid & (strip_state == RUN);
  assign wgt_rd_addr = {half, weight_word};

  // output queue credit, two words a pair; a pair cut short by a stream reset writes none and returns both
  assign pair_open = term_valid & ((group != 4'd0) | (tap_x != 2'd0) | (tap_y != 2'd0));
  assign pair_drop = strip_clear & pair_open;
  assign credit_base = credit + {8'd0, credit_return} + {7'd0, pair_drop, 1'b0};

  always_ff @(posedge clk) begin
    if (rst)
      credit <= 9'd256;
    else if (go & cand_first)
      credit <= credit_base - 9'd2;
    else
      credit <= credit_base;
  end

  // pairs hand over at least 16 cycles apart
  always_ff @(posedge clk) begin
    if (rst)
      pair_gap <= 4'd0;
    else if (go & cand_last)
      pair_gap <= 4'd15;
    else if (pair_gap != 4'd0)
      pair_gap <= pair_gap - 4'd1;
  end

  // drain requests, tile j at 6 + 4j cycles after the hand-off issue
  assign hand_off = iss_valid & iss_pair & iss_last;

  always_ff @(posedge clk) begin
    if (rst)
      drain_delay <= 18'd0;
    else
      drain_delay <= {drain_delay[16:0], hand_off};
  end

  assign drn_req = {drain_delay[17], drain_delay[13], drain_delay[9], drain_delay[5]};
  assign rq_load = drain_delay[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_scale <= 16'd0;
      rq_shift <= 6'd0;
      rq_relu <= 1'b0;
      rq_zero <= 8'd0;
      rq_end <= 1'b0;
    end else if (iss_valid & ~iss_pair & iss_last) begin
      rq_scale <= strip_scale;
      rq_shift <= strip_shift;
      rq_relu <= strip_relu;
      rq_zero <= strip_zero;
      rq_end <= second_strip_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      drain_tail <= 6'd0;
    else if (hand_off)
      drain_tail <= 6'(DRAIN_TAIL);
    else if (drain_tail != 6'd0)
      drain_tail <= drain_tail - 6'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      drain_done <= 1'b0;
    else
      drain_done <= ~iss_valid & (drain_tail == 6'd0);
  end

  // issue span and strip count for the status beat
  always_ff @(posedge clk) begin
    if (rst) begin
      span_run <= 1'b0;
      span_count <= 32'd0;
      span_cycles <= 32'd0;
      strips_done <= 32'd0;
    end else begin
      if (go & cand_strip_first) begin
        span_run <= 1'b1;
        span_count <= 32'd1;
      end else if (span_run) begin
        span_count <= span_count + 32'd1;
      end
      if (strip_clear)
        span_run <= 1'b0;
      if (strip_done) begin
        span_run <= 1'b0;
        span_cycles <= span_count + 32'd1;
        strips_done <= strips_done + 32'd1;
      end
    end
  end

  // waits that only an input packet can end, leaving out output queue space, which drains without input
  assign start_starved = (strip_state == IDLE) & queue_valid & (strip_credit != 3'd0) & ~start_hold & ~queue_ready;
  assign half_starved = (strip_state == RUN) & cand_valid & cand_group_first & ~half_valid[cand_half] & (credit[8:1] != 8'd0);

  always_ff @(posedge clk) begin
    if (rst | flag_clear)
      input_starved <= 1'b0;
    else
      input_starved <= start_starved | half_starved;
  end

  always_ff @(posedge clk) begin
    if (rst)
      seq_idle <= 1'b0;
    else
      seq_idle <= (strip_state == IDLE) & ~queue_valid & ~check_busy & ~run_valid & ~iss_valid & (drain_tail == 6'd0) & ~hand_off;
  end

  assign status_beat = {
    16'd0,
    8'(REVISION),
    8'(MAC_ROWS),
    strips_done,
    span_cycles,
    18'd0,
    bist_busy,
    (strip_state != IDLE) | queue_valid | check_busy,
    half_valid,
    hist_n_valid,
    hist_p_valid,
    act_valid,
    err_order,
    err_addr,
    err_type,
    err_desc
  };

  // checks: no read and write of one macro in a cycle, pixel 1 never displaced, 16-cycle hand-offs, credit
  // bounds, no issue or write against the state of a valid flag, and no issue while a stream reset ends the strip
  logic [8:0] gap_since_hand_off;

  always_ff @(posedge clk) begin
    if (rst)
      gap_since_hand_off <= 9'd16;
    else if (hand_off)
      gap_since_hand_off <= 9'd1;
    else if (gap_since_hand_off != 9'd16)
      gap_since_hand_off <= gap_since_hand_off + 9'd1;
  end

  // assertions armed after reset
  logic checks_armed;

  tse_check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst),
    .armed (checks_armed)
  );

  always @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(iss_valid && (tile_wr_valid != 4'd0) && (iss_src == wr_bank)));
      assert (!(go && iss_valid && !iss_pair));
      assert (!hand_off || gap_since_hand_off == 9'd16);
      assert (credit <= 9'd256);
      assert (!(go && cand_first) || credit >= 9'd2);
      assert (!go || half_valid[cand_half]);
      assert (!(wr_req_valid && wr_grant && wr_req_bank[1] == 1'b0) || !act_valid[wr_req_bank[0]]);
      assert (!(wr_req_valid && wr_grant && wr_req_bank == 2'd2) || !hist_p_valid[wr_req_slot]);
      assert (!(wr_req_valid && wr_grant && wr_req_bank == 2'd3) || !hist_n_valid[wr_req_slot]);
      assert (!go || cand_src[1] || act_valid[cand_src[0]]);
      assert (!go || cand_src != 2'd2 || hist_p_valid[strip_slot]);
      assert (!go || cand_src != 2'd3 || hist_n_valid[strip_slot]);
      assert (strip_credit <= 3'(STRIPS_IN_QUEUE));
      assert (!strip_sent || strip_credit != 3'(STRIPS_IN_QUEUE) || strip_start);
      assert (!strip_start || strip_credit != 3'd0);
      assert (credit_base <= 9'd256);
      assert (!(go && strip_clear));
    end
  end

endmodule
