module tse_out_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         stream_reset,
  input  logic         bist_clear,

  // bytes from the requantizer
  input  logic         res_valid,
  input  logic [15:0]  res_data,
  input  logic         res_end,

  // output fifo, core side
  output logic         tx_valid,
  output logic [127:0] tx_data,
  output logic [1:0]   tx_user,
  output logic         tx_last,
  input  logic         tx_ready,
  output logic         queue_empty,

  // status beats
  input  logic         status_request,
  input  logic [127:0] status_beat,
  output logic         status_sent,

  // strip starts, with the notify flag of each, and the end of a strip by a stream reset
  input  logic         start_valid,
  input  logic         start_notify,
  input  logic         strip_end,
  input  logic         drain_done,
  output logic         strip_purge,

  // credits to the sequencer
  output logic         credit_return,
  output logic         strip_sent,

  // memory bist
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [63:0]  bist_rdata_even,
  output logic [63:0]  bist_rdata_odd
);

  logic [2:0]   pack_step;
  logic [127:0] pack_word;
  logic         pair_second;
  logic         write_now;

  logic [8:0]   write_ptr;
  logic [8:0]   read_ptr;
  logic [7:0]   end_ptr [4];
  logic [1:0]   end_head;
  logic [1:0]   end_tail;
  logic [2:0]   end_count;
  logic         read_last;
  logic         notify [4];
  logic [1:0]   start_count;
  logic         notify_now;

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [63:0]  rdata_even;
  logic [63:0]  rdata_odd;

  logic         read_now;
  logic         status_now;
  logic         fetch1;
  logic         fetch1_last;
  logic         fetch2;
  logic         fetch2_last;
  logic         read_open;
  logic         out_open;
  logic         dropping;
  logic         status_pending;
  logic         handed;
  logic         cut;
  logic         purge;
  logic         purge_reached;
  logic         purge_close;
  logic         drop_start;
  logic         stale;

  logic         out_valid;
  logic [127:0] out_data;
  logic [1:0]   out_user;
  logic         out_last;

  // packer, two bytes a cycle in byte order
  assign write_now = res_valid & (pack_step == 3'd7);

  always_ff @(posedge clk) begin
    for (int step = 0; step < 8; step++) begin
      if (res_valid && (pack_step == 3'(step)))
        pack_word[16*step +: 16] <= res_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | bist_clear) begin
      pack_step <= 3'd0;
      pair_second <= 1'b0;
    end else if (res_valid) begin
      pack_step <= pack_step + 3'd1;
      if (pack_step == 3'd7)
        pair_second <= ~pair_second;
    end
  end

  // strip ends, as queue addresses of each strip's last word
  assign read_last = (end_count != 3'd0) && (read_ptr[7:0] == end_ptr[end_head]);

  always_ff @(posedge clk) begin
    if (write_now & res_end & pair_second)
      end_ptr[end_tail] <= write_ptr[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst | bist_clear) begin
      end_head <= 2'd0;
      end_tail <= 2'd0;
      end_count <= 3'd0;
    end else begin
      if (write_now & res_end & pair_second)
        end_tail <= end_tail + 2'd1;
      if (read_now & read_last)
        end_head <= end_head + 2'd1;
      end_count <= end_count + {2'd0, write_now & res_end & pair_second} - {2'd0, read_now & read_last};
    end
  end

  // notify flags, one a strip from its start to the read of its last word
  always_ff @(posedge clk) begin
    if (start_valid)
      notify[start_count] <= start_notify;
  end

  // an ended strip gives its notify flag back, since it never has a last word
  always_ff @(posedge clk) begin
    if (rst | bist_clear)
      start_count <= 2'd0;
    else if (strip_end)
      start_count <= start_count - 2'd1;
    else if (start_valid)
      start_count <= start_count + 2'd1;
  end

  assign notify_now = read_now & read_last & notify[end_head];

  // one macro operation a cycle, and a completed word always wins
  assign status_now = status_pending & ~read_open & ~out_valid & ~fetch1 & ~fetch2;
  assign read_now = ~write_now & ~status_now & ~out_valid & ~fetch1 & ~fetch2 & (write_ptr != read_ptr);

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else begin
      macro_ce <= write_now | read_now;
      macro_we <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now)
      macro_addr <= write_ptr[7:0];
    else
      macro_addr <= read_ptr[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst | bist_clear) begin
      write_ptr <= 9'd0;
      read_ptr <= 9'd0;
    end else begin
      if (write_now)
        write_ptr <= write_ptr + 9'd1;
      if (read_now)
        read_ptr <= read_ptr + 9'd1;
    end
  end

  tse_sram_256x64 u_even (
    .clk        (clk),
    .ce         (macro_ce),
    .we         (macro_we),
    .addr       (macro_addr),
    .wdata      (pack_word[63:0]),
    .rdata      (rdata_even),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[63:0])
  );

  tse_sram_256x64 u_odd (
    .clk        (clk),
    .ce         (macro_ce),
    .we         (macro_we),
    .addr       (macro_addr),
    .wdata      (pack_word[127:64]),
    .rdata      (rdata_odd),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[63:0])
  );

  assign bist_rdata_even = rdata_even;
  assign bist_rdata_odd = rdata_odd;

  // read pipeline: command, macro, output register; a packet being dropped is no boundary to wait for, so read_open
  // stays clear through it
  always_ff @(posedge clk) begin
    if (rst | bist_clear) begin
      fetch1 <= 1'b0;
      fetch1_last <= 1'b0;
      fetch2 <= 1'b0;
      fetch2_last <= 1'b0;
      read_open <= 1'b0;
    end else begin
      fetch1 <= read_now;
      fetch1_last <= read_last;
      fetch2 <= fetch1;
      fetch2_last <= fetch1_last;
      if (drop_start | purge_close)
        read_open <= 1'b0;
      else if (read_now)
        read_open <= ~read_last & ~dropping;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      strip_sent <= 1'b0;
    end else begin
      credit_return <= read_now;
      strip_sent <= (read_now & read_last) | purge_close;
    end
  end

  // the error flags clear in the cycle in which the status word is sampled
  assign status_sent = status_now;

  always_ff @(posedge clk) begin
    if (rst)
      status_pending <= 1'b0;
    else if (status_request | notify_now)
      status_pending <= 1'b1;
    else if (status_now)
      status_pending <= 1'b0;
  end

  // a stream reset cuts the packet that the fifo has started, and its remaining words are dropped
  assign handed = out_valid & tx_ready & ~stream_reset;
  assign cut = stream_reset & out_open;

  // Words of a strip ended by a stream reset follow every completed strip's last word and never get an end of
  // their own. New strips wait until the pipeline has drained and every such word has been read and dropped.
  assign purge_reached = purge & (end_count == 3'd0) & (end_tail == start_count);
  assign purge_close = purge_reached & drain_done & (write_ptr == read_ptr) & ~fetch1 & ~fetch2;

  // an ended strip's word read before the purge reached it goes too: stale clears it from the output register, and
  // the output register does not load it from the read pipeline in the cycle in which drop_start rises
  assign stale = purge_reached & read_open & (out_user == 2'd0);
  assign drop_start = (cut & ~(out_valid & out_last) & ~(fetch2 & fetch2_last)) | (purge_reached & read_open);

  always_ff @(posedge clk) begin
    if (rst | bist_clear)
      purge <= 1'b0;
    else if (strip_end)
      purge <= 1'b1;
    else if (purge_close)
      purge <= 1'b0;
  end

  assign strip_purge = purge;

  always_ff @(posedge clk) begin
    if (rst | bist_clear) begin
      out_open <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (cut)
        out_open <= 1'b0;
      else if (handed & (out_user == 2'd0))
        out_open <= ~out_last;
      if (drop_start)
        dropping <= 1'b1;
      else if (purge_close | (fetch2 & fetch2_last))
        dropping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | bist_clear) begin
      out_valid <= 1'b0;
      out_user <= 2'd0;
      out_last <= 1'b0;
    end else if (status_now) begin
      out_valid <= 1'b1;
      out_user <= 2'd1;
      out_last <= 1'b1;
    end else if (fetch2 & ~dropping & ~drop_start & ~cut) begin
      out_valid <= 1'b1;
      out_user <= 2'd0;
      out_last <= fetch2_last;
    end else if (handed | cut | stale) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_now)
      out_data <= status_beat;
    else if (fetch2)
      out_data <= {rdata_odd, rdata_even};
  end

  assign tx_valid = out_valid & ~stream_reset;
  assign tx_data = out_data;
  assign tx_user = out_user;
  assign tx_last = out_last;

  assign queue_empty = (write_ptr == read_ptr) & ~out_valid & ~fetch1 & ~fetch2 & (pack_step == 3'd0) & ~status_pending
                     & ~purge;

  // assertions armed after reset
  logic checks_armed;

  tse_check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst),
    .armed (checks_armed)
  );

  // checks: no queue or strip-end overflow, the output register is never overwritten, no strip starts or ends
  // while an ended strip is purged, and no word arrives once the pipeline is reported drained
  always @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!write_now || (write_ptr - read_ptr) != 9'd256);
      assert (!(write_now && res_end && pair_second) || end_count != 3'd4);
      assert (!(fetch2 && out_valid));
      assert (!((purge || strip_end) && start_valid));
      assert (!(purge && strip_end));
      assert (!(purge && drain_done && res_valid));
      assert (!(purge_close && pack_step != 3'd0));
    end
  end

endmodule
